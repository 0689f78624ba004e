// Test sequences of the top-level testbench, included in cte_tb

  function automatic longint test_limit_ns(input string name);
    case (name)
      "capture": return 2500000;
      "reset_apb": return 600000;
      "model": return 600000;
      default: return 400000;
    endcase
  endfunction

  // a run may name several tests, with commas between them, which then follow one another
  function automatic string_queue_t split_names(input string names);
    string_queue_t list;
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    return list;
  endfunction

  task automatic run_test(input string names);
    string_queue_t list;
    list = split_names(names);
    foreach (list[i]) begin
      note($sformatf("test %s, lclk_hi %0.3f ns, lclk_lo %0.3f ns, pclk %0.3f ns", list[i], hi_period, lo_period,
                     p_period));
      case (list[i])
        "workload": test_workload();
        "rx_ready": test_rx_ready();
        "flips": test_flips();
        "replay": test_replay();
        "capture": test_capture();
        "apb": test_apb();
        "modes": test_modes();
        "resets": test_resets();
        "reset_apb": test_reset_apb();
        "rate": test_rate();
        "powerup": test_powerup();
        "model": test_model();
        "race_expiry": test_race_expiry();
        "race_clear": test_race_clear();
        "reset_ready": test_reset_ready();
        "powerup_ports": test_powerup_ports();
        "tag_cut": test_tag_cut();
        "status_pair": test_status_pair();
        default: fail($sformatf("no test named %s", list[i]));
      endcase
      wait_quiet(4000);
    end
  endtask

  function automatic logic [30:0] random_seed();
    logic [30:0] s;
    s = 31'($urandom);
    if (s == 0)
      s = 31'h1234567;
    return s;
  endfunction

  function automatic beat_t random_beat();
    beat_t b;
    for (int i = 0; i < 16; i++)
      b[32*i +: 32] = $urandom;
    return b;
  endfunction

  // generators, slot map, a short pattern table and the drain time; successive calls rotate the modes so that
  // every generator runs PRBS31, walking ones, table and zeros in some run
  int config_count = 0;

  task automatic standard_config(input int drain);
    int map [15];
    int modes [4];
    case (config_count % 4)
      0: modes = '{0, 1, 2, 0};
      1: modes = '{2, 0, 1, 3};
      2: modes = '{1, 0, 0, 2};
      default: modes = '{3, 1, 0, 2};
    endcase
    config_count++;
    for (int g = 0; g < num_gen; g++)
      apb.set_gen(g, (g < 4) ? modes[g] : g % 4, random_seed());
    for (int s = 0; s < 15; s++)
      map[s] = (s + config_count) % num_gen;
    map[4] = 7;
    map[9] = int'($urandom % 8);
    apb.set_slot_map(map);
    apb.cfg(A_TABLE_LEN, 3);
    for (int e = 0; e < 3; e++)
      apb.table_write(0, e, random_beat());
    apb.cfg(A_DRAIN, drain);
  endtask

  task automatic stop_run();
    apb.wr(A_CTRL, C_TEST | C_STOP);
    sb.stop(cyc + 6);
  endtask

  task automatic flip_once();
    sb.flip_once_pending = 1;
    sb.flip_once_deadline = cyc + 400;
    apb.wr(A_CTRL, C_TEST | C_FLIP_ONCE);
    sb.flip_once_deadline = cyc + 24;
  endtask

  task automatic wait_open();
    apb.wait_status(S_DRAINING, 0, 2000, "drain counter expiring");
  endtask



  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    power_up(1);
    kat_check();
    wait_open();
    measure_begin();
    mission_traffic(96, 96, 0);
    measure_end("mission, 64 GT/s");
    check_mission_counters();

    standard_config(64);
    enter_test();
    far.latency = 7;
    far.replay_latency = 7;
    measure_begin();
    run_and_check(320, 4000);
    measure_end("test, 64 GT/s, loop latency 7");
    apb.check_log(8);
    far.latency = 8;
    far.replay_latency = 8;
    measure_begin();
    run_and_check(64, 2000);
    measure_end("test, 64 GT/s, loop latency 8");

    switch_rate(0);
    far.latency = 9;
    far.replay_latency = 9;
    measure_begin();
    run_and_check(64, 2000);
    measure_end("test, 32 GT/s, loop latency 9");
    far.latency = 6;
    far.replay_latency = 6;
    measure_begin();
    run_and_check(64, 2000);
    measure_end("test, 32 GT/s, loop latency 6");
    leave_test();
    wait_open();
    measure_begin();
    mission_traffic(64, 64, 0);
    measure_end("mission, 32 GT/s");
    check_mission_counters();
    note($sformatf("lowest rate %0d in %s", rate_min, rate_min_where));
  endtask

  // ---------------------------------------------------------------- ll_rx_ready
  task automatic test_rx_ready();
    power_up(1);
    wait_open();

    // one ready pattern around each flit start, with junk beats between flits
    rx_period = 12;
    rx_base = cyc + 40 - ((cyc + 40) % 12);
    ready_mode = 2;
    rx_junk = 1;
    gen_rx_left = 56;
    gen_rx_next = rx_base;
    wait_quiet(2000);
    ready_mode = 0;
    rx_junk = 0;
    rx_period = 0;
    check_mission_counters();

    // back to back with random ready
    ready_mode = 1;
    ready_percent = 60;
    mission_traffic(0, 150, 0);
    ready_percent = 35;
    rx_random_header = 1;
    mission_traffic(40, 100, 3);
    rx_random_header = 0;
    ready_mode = 0;
    check_mission_counters();

    switch_rate(0);
    ready_mode = 1;
    ready_percent = 50;
    mission_traffic(20, 80, 1);
    ready_mode = 0;
    check_mission_counters();
  endtask

  // ---------------------------------------------------------------- flips
  task automatic test_flips();
    beat_t v;
    power_up(1);
    standard_config(64);

    // group 0: slot 3 only, across the beat boundary
    v = '0;
    apb.table_write(1, 0, v);
    v[7:0] = 8'h01;
    apb.table_write(1, 1, v);
    v = '0;
    apb.table_write(1, 2, v);
    apb.table_write(1, 3, v);
    // group 1: header, CRC and FEC bytes must be masked off; slots 0 and 14 stay
    v = '0;
    v[15:0] = 16'hFFFF;
    v[23:16] = 8'h80;
    apb.table_write(1, 4, v);
    v = '0;
    apb.table_write(1, 5, v);
    apb.table_write(1, 6, v);
    v = '0;
    v[8*50 +: 112] = '1;
    v[8*49 +: 8] = 8'h01;
    apb.table_write(1, 7, v);
    // group 2: all ones
    for (int e = 8; e < 12; e++)
      apb.table_write(1, e, '1);
    // group 3: random
    for (int e = 12; e < 16; e++)
      apb.table_write(1, e, random_beat());
    for (int e = 0; e < 16; e += 5)
      apb.table_check(1, e);

    apb.cfg(A_FLIP_EVERY, 6);
    enter_test();
    far.latency = 8;
    far.replay_latency = 8;
    run_and_check(26, 2000);
    apb.check_log(16);
    apb.check_capture(64);
    if (sb.count_lo[N_RX_MISCOMPARE] != 4)
      fail("bench: expected four flipped flits");

    // FLIP_ONCE during a run with no limit
    apb.cfg(A_FLIP_EVERY, 0);
    start_run(0);
    wait_cycles(60);
    flip_once();
    wait_cycles(50);
    flip_once();
    wait_cycles(40);
    stop_run();
    wait_done(2000);
    apb.check_test_counters();
    apb.check_log(16);
    if (sb.flips != 2)
      fail($sformatf("%0d flits flipped by FLIP_ONCE, expected 2", sb.flips));
    leave_test();
  endtask

  // ---------------------------------------------------------------- replay
  task automatic test_replay();
    power_up(1);
    standard_config(64);
    enter_test();
    far.latency = 10;
    far.replay_latency = 6;

    // CRC failures, back to back, and a resend that fails again
    apb.cfg(A_TIMER, 300);
    far.clear_faults();
    far.corrupt_count[5] = 1;
    far.corrupt_count[6] = 1;
    far.corrupt_count[20] = 1;
    far.corrupt_count[30] = 2;
    run_and_check(40, 4000);
    apb.check_log(32);
    apb.check_capture(64);
    note($sformatf("CRC case: %0d corrupted, %0d resent, %0d requests at the far end", far.corrupted, far.resent,
                   far.received_requests));

    // sequence number of a returned flit flipped in the header, payload intact
    far.clear_faults();
    far.corrupt_byte = 0;
    far.corrupt_bits = 8'h01;
    far.corrupt_count[10] = 1;
    far.request_seqs.delete();
    header_flip_run();

    // last flit of a run lost once
    far.clear_faults();
    apb.cfg(A_TIMER, 150);
    far.drop_count[19] = 1;
    run_and_check(20, 3000);
    if (sb.count_lo[N_TIMER_EXPIRED] != 1)
      fail($sformatf("%0d timer requests for a lost last flit, expected 1", sb.count_lo[N_TIMER_EXPIRED]));

    // a whole window lost in an outage of the return path
    far.clear_faults();
    apb.cfg(A_WINDOW, 16);
    apb.cfg(A_TIMER, 120);
    start_run(60);
    while (sb.retired < 10)
      @(posedge tb_clk);
    far.outage_from = cyc;
    far.outage_to = cyc + 300;
    wait_done(6000);
    apb.check_test_counters();
    if (sb.most_outstanding != 16)
      fail($sformatf("at most %0d flits outstanding with WINDOW 16", sb.most_outstanding));
    if (sb.count_lo[N_TIMER_EXPIRED] < 1)
      fail("no timer request in an outage");
    far.clear_faults();

    // a far end that goes back to its oldest kept flit and also returns the request
    apb.cfg(A_WINDOW, 24);
    apb.cfg(A_TIMER, 400);
    far.keep_limit = 24;
    far.go_oldest = 1;
    far.echo_requests = 1;
    far.drop_count[40] = 1;
    run_and_check(60, 4000);
    if (sb.count_lo[N_RX_OUT_WINDOW] < 10 || sb.count_lo[N_RX_OTHER_TYPE] < 1 || sb.count_lo[N_RX_MISCOMPARE] != 0)
      fail("extra copies not counted outside the window, or the returned request not counted as another type");
    apb.check_log(8);
    far.clear_faults();

    // loss after the retry limit
    apb.cfg(A_WINDOW, 128);
    apb.cfg(A_RETRY, 2);
    apb.cfg(A_TIMER, 100);
    start_run(30);
    while (sb.retired < 12)
      @(posedge tb_clk);
    far.outage_from = cyc;
    far.outage_to = -1;
    wait_done(6000);
    apb.check_test_counters();
    apb.check_log(8);
    if (!sb.ended_loss)
      fail("run did not end with a loss");
    far.clear_faults();
    far.flush();
    leave_test();
  endtask

  // Flit 10 comes back as 11. The CRC fails, so the flit is not compared with entry 11, which would miscompare in
  // every slot, and the replay request names R + 1 = 10, not a number taken from the header.
  bit crc_watch = 0;
  int crc_records;
  int crc_record_kind;
  logic [7:0] crc_record_seq;
  logic [14:0] crc_record_mask;
  longint crc_record_sent;

  always @(posedge tb_clk) begin
    if (crc_watch && evt_valid && evt_crc_err) begin
      crc_records++;
      crc_record_kind = int'(evt_kind);
      crc_record_seq = evt_seq;
      crc_record_mask = evt_mask;
      crc_record_sent = sb.sent;
    end
  end

  task automatic header_flip_run();
    int corrupted_before;
    corrupted_before = far.corrupted;
    crc_records = 0;
    crc_watch = 1;
    run_and_check(24, 3000);
    crc_watch = 0;
    apb.check_log(32);
    apb.check_capture(4);
    if (far.corrupted - corrupted_before != 1)
      fail($sformatf("bench: %0d flits corrupted in the header case, expected 1", far.corrupted - corrupted_before));
    if (crc_records != 1)
      fail($sformatf("%0d records with evt_crc_err for one flipped header bit", crc_records));
    else begin
      if (crc_record_seq !== 8'd11 || crc_record_kind != K_COMPARED || crc_record_mask !== '0)
        fail($sformatf("CRC error record seq %0d kind %0d mask %h, expected seq 11 as received, kind 0, mask 0",
                       crc_record_seq, crc_record_kind, crc_record_mask));
      if (crc_record_sent <= 11)
        fail("bench: flit 11 not yet sent when the flipped header named it");
    end
    for (int i = 0; i < 15; i++)
      apb.rd_check(A_SLOT_ERR + 12'(4 * i), 0, $sformatf("SLOT_ERR[%0d] after a header bit flip", i));
    apb.rd_check(counter_address(N_RX_MISCOMPARE), 0, "RX_MISCOMPARE after a header bit flip");
    apb.rd_check(counter_address(N_RX_CRC_ERR), 1, "RX_CRC_ERR after a header bit flip");
    apb.rd_check(counter_address(N_TX_REPLAY), 1, "TX_REPLAY after a header bit flip");
    if (far.request_seqs.size() != 1 || far.request_seqs[0] !== 8'd10)
      fail($sformatf("%0d replay requests after a header bit flip, the first for %0d, expected one for 10",
                     far.request_seqs.size(), far.request_seqs.size() > 0 ? far.request_seqs[0] : 8'd0));
    note($sformatf("header case: flit 10 returned as 11 with its CRC failing, %0d flits outstanding at its record",
                   crc_record_sent - 10));
  endtask

  // ---------------------------------------------------------------- capture and log
  task automatic test_capture();
    beat_t v;
    power_up(0);
    standard_config(64);

    // flip-mask entries that differ by a word or two, so staging stays cheap
    v = random_beat();
    for (int e = 0; e < 64; e++) begin
      if (e >= 12 && e < 16)
        continue;
      v[32*(e % 16) +: 32] = $urandom | 32'h1;
      v[32*((e + 7) % 16) +: 32] = 32'h0;
      apb.table_write(1, e, v);
    end
    for (int e = 12; e < 16; e++)
      apb.table_write(1, e, '0);
    apb.table_check(1, 12);

    // flits with k % 16 == 3 pass: 62 failures, then fail, pass, fail at flits 66, 67, 68
    apb.cfg(A_FLIP_EVERY, 1);
    enter_test();
    far.latency = 7;
    far.replay_latency = 7;
    run_and_check(80, 4000);
    if (sb.capture_seq[61] != 65 || sb.capture_seq[62] != 66 || sb.capture_seq[63] != 68)
      fail("bench: capture pattern is not fail, pass, fail after 62");
    apb.check_capture(64);
    apb.check_log(16);

    // every second flit fails for 140 flits
    v = random_beat();
    for (int e = 12; e < 16; e++)
      apb.table_write(1, e, v);
    apb.cfg(A_FLIP_EVERY, 2);
    run_and_check(140, 4000);
    apb.check_capture(64);
    apb.check_log(16);

    // log full
    apb.cfg(A_FLIP_EVERY, 1);
    run_and_check(560, 8000);
    apb.check_log(24);
    if (sb.log.size() != 512 || sb.count_lo[N_LOG_LOST] != 48)
      fail("bench: log-full case not set up");
    apb.check_capture(1);
    leave_test();
  endtask

  // ---------------------------------------------------------------- APB
  task automatic test_apb();
    logic [31:0] q;
    logic [11:0] unmapped [$];
    beat_t v;
    power_up(1);

    // reset values
    apb.rd_check(A_CTRL, 0, "CTRL");
    apb.rd_check(A_TAG, 0, "TAG");
    apb.rd_check(A_FLIT_COUNT, 0, "FLIT_COUNT");
    apb.rd_check(A_WINDOW, 128, "WINDOW");
    apb.rd_check(A_TIMER, 1024, "TIMER");
    apb.rd_check(A_RETRY, 4, "RETRY");
    apb.rd_check(A_DRAIN, 256, "DRAIN");
    apb.rd_check(A_FLIP_EVERY, 0, "FLIP_EVERY");
    apb.rd_check(A_TABLE_LEN, 64, "TABLE_LEN");
    apb.rd_check(A_SLOT_MAP0, 0, "SLOT_MAP0");
    apb.rd_check(A_SLOT_MAP1, 0, "SLOT_MAP1");
    for (int g = 0; g < num_gen; g++) begin
      apb.rd_check(A_GEN_MODE + 12'(8 * g), 0, "GEN_MODE");
      apb.rd_check(A_GEN_SEED + 12'(8 * g), 32'h7FFFFFFF, "GEN_SEED");
    end
    for (int i = 0; i < N_SLOT_ERR + 15; i++)
      apb.rd_check(counter_address(i), 0, counter_name(i));
    apb.rd_check(A_LOG_COUNT, 0, "LOG_COUNT");
    apb.rd_check(A_LOG_INDEX, 0, "LOG_INDEX");
    apb.rd_check(A_CAP_COUNT, 0, "CAP_COUNT");
    apb.rd_check(A_CAP_ADDR, 0, "CAP_ADDR");
    apb.rd(A_STATUS, q);
    if (q[5:0] !== 6'b0 && q[5:0] !== 6'b000100)
      fail($sformatf("STATUS %08h after reset", q));
    if (q[31:24] !== 0)
      fail($sformatf("STATUS %08h after reset", q));

    // writable bits
    apb.wr(A_FLIT_COUNT, '1);
    apb.rd_check(A_FLIT_COUNT, 32'hFFFFFFFF, "FLIT_COUNT");
    apb.wr(A_WINDOW, '1);
    apb.rd_check(A_WINDOW, 32'hFF, "WINDOW");
    apb.wr(A_TIMER, '1);
    apb.rd_check(A_TIMER, 32'hFFFF, "TIMER");
    apb.wr(A_RETRY, '1);
    apb.rd_check(A_RETRY, 32'hF, "RETRY");
    apb.wr(A_DRAIN, '1);
    apb.rd_check(A_DRAIN, 32'hFFFF, "DRAIN");
    apb.wr(A_FLIP_EVERY, '1);
    apb.rd_check(A_FLIP_EVERY, 32'hFFFF, "FLIP_EVERY");
    apb.wr(A_TABLE_LEN, '1);
    apb.rd_check(A_TABLE_LEN, 32'h7F, "TABLE_LEN");
    apb.wr(A_SLOT_MAP0, '1);
    apb.rd_check(A_SLOT_MAP0, 32'h3FFFFFFF, "SLOT_MAP0");
    apb.wr(A_SLOT_MAP1, '1);
    apb.rd_check(A_SLOT_MAP1, 32'h7FFF, "SLOT_MAP1");
    apb.wr(A_GEN_MODE, '1);
    apb.rd_check(A_GEN_MODE, 32'h3, "GEN_MODE[0]");
    apb.wr(A_GEN_SEED, '1);
    apb.rd_check(A_GEN_SEED, 32'h7FFFFFFF, "GEN_SEED[0]");
    apb.wr(A_LOG_INDEX, '1);
    apb.rd_check(A_LOG_INDEX, 32'h1FF, "LOG_INDEX");
    apb.wr(A_CAP_ADDR, '1);
    apb.rd_check(A_CAP_ADDR, 32'hFFF, "CAP_ADDR");
    apb.wr(A_CAP_ADDR, 0);
    apb.wr(A_LOG_INDEX, 0);
    apb.cfg(A_FLIT_COUNT, 0);
    apb.cfg(A_WINDOW, 128);
    apb.cfg(A_TIMER, 1024);
    apb.cfg(A_RETRY, 4);
    apb.cfg(A_DRAIN, 256);
    apb.cfg(A_FLIP_EVERY, 0);
    apb.cfg(A_TABLE_LEN, 64);
    apb.cfg(A_SLOT_MAP0, 0);
    apb.cfg(A_SLOT_MAP1, 0);
    apb.cfg(A_GEN_MODE, 0);
    apb.cfg(A_GEN_SEED, 32'h7FFFFFFF);

    // writes to read-only registers are ignored without an error
    apb.wr(A_ID, 32'h0);
    apb.wr(A_STATUS, 32'hFFFFFFFF);
    apb.wr(A_TAG, 32'h3F);
    apb.wr(A_TX_FLITS, 32'h1234);
    apb.wr(A_LL_TX_FLITS, 32'h1234);
    apb.wr(A_LOG_COUNT, 32'h5);
    apb.wr(A_CAP_COUNT, 32'h5);
    apb.rd(A_ID, q);
    if (q[31:8] !== 24'h435445)
      fail($sformatf("ID reads %08h after a write", q));
    apb.rd_check(A_TAG, 0, "TAG after a write");
    apb.rd_check(A_TX_FLITS, 0, "TX_FLITS after a write");
    apb.rd_check(A_LL_TX_FLITS, 0, "LL_TX_FLITS after a write");
    apb.rd_check(A_LOG_COUNT, 0, "LOG_COUNT after a write");
    apb.rd_check(A_CAP_COUNT, 0, "CAP_COUNT after a write");

    // byte address bits 1:0 are ignored
    apb.rd(A_ID | 12'h3, q);
    if (q[31:8] !== 24'h435445)
      fail($sformatf("ID at byte address 003 reads %08h", q));
    apb.wr(A_FLIT_COUNT | 12'h2, 32'h55);
    apb.rd_check(A_FLIT_COUNT, 32'h55, "FLIT_COUNT written at byte address 012");
    apb.cfg(A_FLIT_COUNT, 0);

    // unmapped addresses
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h070, 12'h07C, 12'h0BC, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                 12'h12C, 12'h130, 12'h13C, 12'h184, 12'h188, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    if (num_gen < 6) begin
      unmapped.push_back(A_GEN_MODE + 12'(8 * num_gen));
      unmapped.push_back(A_GEN_SEED + 12'(8 * num_gen));
    end
    foreach (unmapped[i]) begin
      apb.rd_refused(unmapped[i]);
      apb.wr_refused(unmapped[i], 32'h5A5A5A5A);
    end
    apb.rd_check(A_FLIT_COUNT, 0, "FLIT_COUNT after unmapped writes");
    apb.rd_check(A_WINDOW, 128, "WINDOW after unmapped writes");

    // START without TEST in the same write
    apb.wr_refused(A_CTRL, C_START);
    apb.rd_check(A_CTRL, 0, "CTRL after a refused start");
    apb.rd_check(A_TAG, 0, "TAG after a refused start");
    apb.wr(A_CTRL, C_STOP);
    apb.rd_check(A_CTRL, 0, "CTRL after a stop with no run");

    // tables; the staging register works at any time
    v = random_beat();
    apb.table_write(0, 5, v);
    v = random_beat();
    apb.table_write(1, 9, v);
    apb.table_write(0, 6, random_beat());
    apb.table_check(0, 5);
    apb.table_check(1, 9);
    apb.wr(A_TBL_STAGE + 12'h0C, 32'hCAFE0123);
    apb.rd_check(A_TBL_STAGE + 12'h0C, 32'hCAFE0123, "TBL_STAGE[3]");
    apb.stage_model[3] = 32'hCAFE0123;

    // reading the staging register changes nothing
    v = random_beat();
    for (int i = 0; i < 16; i++) begin
      apb.wr(A_TBL_STAGE + 12'(4 * i), v[32*i +: 32]);
      apb.stage_model[i] = v[32*i +: 32];
    end
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 16; i++)
        apb.rd_check(A_TBL_STAGE + 12'(4 * i), v[32*i +: 32], "TBL_STAGE read back");
    apb.table_write(1, 33, v);
    apb.table_check(1, 33);

    // a write elsewhere leaves LOG_INDEX and CAP_ADDR alone
    apb.wr(A_LOG_INDEX, 32'd77);
    apb.wr(A_CAP_ADDR, 32'h123);
    apb.cfg(A_FLIT_COUNT, 32'd9);
    apb.cfg(A_DRAIN, 32'd300);
    apb.wr(A_TBL_STAGE, v[31:0]);
    apb.rd_check(A_LOG_INDEX, 32'd77, "LOG_INDEX after other writes");
    apb.rd_check(A_CAP_ADDR, 32'h123, "CAP_ADDR after other writes");
    apb.rd_check(A_FLIT_COUNT, 32'd9, "FLIT_COUNT after other writes");
    apb.cfg(A_FLIT_COUNT, 32'd0);
    apb.cfg(A_DRAIN, 32'd256);
    apb.wr(A_LOG_INDEX, 32'd0);
    apb.wr(A_CAP_ADDR, 32'd0);

    // CLEAR outside a run
    wait_open();
    mission_traffic(6, 6, 2);
    check_mission_counters();
    apb.wr(A_CTRL, C_CLEAR);
    llrx_lo = 0;
    llrx_hi = 0;
    lltx_lo = 0;
    lltx_hi = 0;
    dd_lo = 0;
    dd_hi = 0;
    dl_lo = 0;
    dl_hi = 0;
    drop_lo = 0;
    drop_hi = 0;
    check_mission_counters();

    // requests that meet a running engine; flips stay within the four entry groups written here
    standard_config(64);
    v = random_beat();
    for (int e = 0; e < 32; e++) begin
      v[32*(e % 16) +: 32] = $urandom;
      apb.table_write(1, e, v);
    end
    apb.cfg(A_FLIP_EVERY, 250);
    enter_test();
    far.latency = 8;
    far.replay_latency = 8;
    apb.wr_refused(A_CTRL, C_START);
    apb.rd_check(A_CTRL, C_TEST, "CTRL after a refused start without TEST");
    start_run(0);
    wait_cycles(40);
    apb.rd(A_STATUS, q);
    if (!q[S_RUNNING] || !q[S_TX_TEST] || !q[S_RX_TEST] || q[S_DONE])
      fail($sformatf("STATUS %08h during a run", q));
    if (q[31:24] > 128)
      fail($sformatf("STATUS.OUTSTANDING %0d", q[31:24]));
    apb.wr_refused(A_TBL_CMD, 32'd5);
    apb.rd_refused(A_CAP_DATA);
    apb.wr_refused(A_FLIT_COUNT, 32'd3);
    apb.wr_refused(A_WINDOW, 32'd2);
    apb.wr_refused(A_TIMER, 32'd7);
    apb.wr_refused(A_RETRY, 32'd1);
    apb.wr_refused(A_DRAIN, 32'd9);
    apb.wr_refused(A_FLIP_EVERY, 32'd1);
    apb.wr_refused(A_TABLE_LEN, 32'd1);
    apb.wr_refused(A_SLOT_MAP0, 32'h0);
    apb.wr_refused(A_SLOT_MAP1, 32'h0);
    apb.wr_refused(A_GEN_MODE, 32'd3);
    apb.wr_refused(A_GEN_SEED, 32'd0);
    apb.wr_refused(12'h034, 32'd0);
    apb.wr_refused(A_CTRL, C_TEST | C_START);
    apb.wr_refused(A_CTRL, C_TEST | C_CLEAR);
    apb.wr_refused(A_CTRL, C_START | C_CLEAR);
    apb.rd_check(A_CTRL, C_TEST, "CTRL after refused writes during a run");
    apb.rd_check(A_WINDOW, 128, "WINDOW after a refused write");
    apb.rd_check(A_DRAIN, 64, "DRAIN after a refused write");
    apb.wr(A_TBL_STAGE, 32'h01020304);
    apb.stage_model[0] = 32'h01020304;
    apb.rd_check(A_TAG, 32'(tag_model), "TAG during a run");

    // log reads while the logger writes
    for (int i = 0; i < 8; i++) begin
      logic [31:0] lo;
      logic [31:0] hi;
      int n;
      int index;
      apb.rd(A_LOG_COUNT, q);
      n = int'(q[9:0]);
      if (n == 0 || n > sb.log.size()) begin
        if (n > sb.log.size())
          fail($sformatf("LOG_COUNT %0d ahead of %0d miscompares", n, sb.log.size()));
        continue;
      end
      index = n - 1;
      apb.wr(A_LOG_INDEX, index);
      apb.rd(A_LOG_DATA_LO, lo);
      apb.rd(A_LOG_DATA_HI, hi);
      if ({hi, lo} >> 32 !== {32'h0, 2'(sb.log[index].kind), sb.log[index].tag, sb.log[index].seq, sb.log[index].mask, 1'b0})
        fail($sformatf("log entry %0d read during traffic is %08h%08h", index, hi, lo));
    end
    stop_run();
    wait_done(2000);
    apb.check_test_counters();
    apb.check_log(12);
    apb.table_check(0, 5);
    apb.wr(A_CAP_ADDR, 32'hFFF);
    apb.rd(A_CAP_DATA, q);
    apb.rd_check(A_CAP_ADDR, 0, "CAP_ADDR after a read at its last address");
    apb.wr(A_CTRL, C_TEST | C_CLEAR);
    for (int i = 0; i < N_COUNTERS; i++) begin
      sb.count_lo[i] = 0;
      sb.count_hi[i] = 0;
    end
    apb.check_test_counters();
    apb.rd_check(A_LOG_COUNT, sb.log.size(), "LOG_COUNT after CLEAR");
    apb.rd_check(A_CAP_COUNT, sb.capture.size(), "CAP_COUNT after CLEAR");
    llrx_lo = 0;
    llrx_hi = 0;
    lltx_lo = 0;
    lltx_hi = 0;
    dd_lo = 0;
    dd_hi = 0;
    dl_lo = 0;
    dl_hi = 0;
    drop_lo = 0;
    drop_hi = 0;

    // other-type flits past the prescaler wrap, then CLEAR
    gen_rx_left = 20;
    gen_rx_next = cyc + 2;
    wait_quiet(2000);
    apb.rd_check(counter_address(N_RX_FLITS), 20, "RX_FLITS after 20 mission flits in test mode");
    apb.rd_check(counter_address(N_RX_OTHER_TYPE), 20, "RX_OTHER_TYPE after 20 mission flits in test mode");
    apb.wr(A_CTRL, C_TEST | C_CLEAR);
    apb.rd_check(counter_address(N_RX_OTHER_TYPE), 0, "RX_OTHER_TYPE after CLEAR");
    gen_rx_left = 17;
    gen_rx_next = cyc + 2;
    wait_quiet(2000);
    apb.rd_check(counter_address(N_RX_OTHER_TYPE), 17, "RX_OTHER_TYPE after CLEAR and 17 flits");
    apb.wr(A_CTRL, C_TEST | C_CLEAR);
    for (int i = 0; i < N_COUNTERS; i++) begin
      sb.count_lo[i] = 0;
      sb.count_hi[i] = 0;
    end
    apb.check_test_counters();

    // start and stop in one write
    tag_model = tag_model + 1;
    sb.start(tag_model, cyc);
    sb.stop(cyc);
    apb.wr(A_CTRL, C_TEST | C_START | C_STOP);
    wait_done(2000);
    apb.rd_check(A_TAG, 32'(tag_model), "TAG after start and stop together");
    if (sb.sent != 0)
      fail($sformatf("start and stop together sent %0d flits", sb.sent));
    apb.rd(A_STATUS, q);
    if (!q[S_DONE] || q[S_RUNNING])
      fail($sformatf("STATUS %08h after start and stop together", q));
    leave_test();
    apb.rd_check(A_CTRL, 0, "CTRL after leaving test mode");
  endtask

  // ---------------------------------------------------------------- mode changes
  // wait for the pclk edge before the one on which an APB access would start in beat phase target of a stream
  // whose flits start at ref_cycle modulo 4
  task automatic wait_phase(input longint ref_cycle, input int target);
    real core_period;
    longint next_cycle;
    core_period = rate_hi ? hi_period : lo_period;
    for (int i = 0; i < 64; i++) begin
      @(posedge pclk);
      next_cycle = cyc + longint'($floor(($realtime + p_period - last_rise) / core_period));
      if ((((next_cycle - ref_cycle) % 4) + 4) % 4 == target)
        return;
    end
  endtask

  task automatic test_modes();
    power_up(0);
    wait_open();
    standard_config(40);
    for (int i = 0; i < 12; i++) begin
      if (i == 8)
        switch_rate(1);
      tx_gap_max = 0;
      gen_rx_gap_max = 0;
      tx_left = 100000;
      gen_rx_left = 100000;
      gen_rx_next = cyc + 1;
      wait_cycles(20 + i);
      wait_phase(last_tx_start, i % 4);
      enter_test();
      wait_cycles(10);
      gen_rx_left = 0;
      wait_cycles(12);
      far.latency = 5 + i % 4;
      far.replay_latency = far.latency;
      start_run(0);
      wait_cycles(40 + 3 * i);
      wait_phase(sb.last_test_sof, (i + 2) % 4);
      leave_test();
      gen_rx_left = 100000;
      gen_rx_next = cyc + 1;
      wait_open();
      wait_cycles(30 + i);
      tx_left = 0;
      gen_rx_left = 0;
      wait_quiet(4000);
      check_mission_counters();
    end
    for (int p = 0; p < 4; p++) begin
      if (!enter_phase_seen[p])
        fail($sformatf("no write of test mode started in beat phase %0d of an ll_tx flit", p));
      if (!leave_phase_seen[p])
        fail($sformatf("no write leaving test mode started in beat phase %0d of a test flit", p));
    end
  endtask

  // ---------------------------------------------------------------- resets
  real rose;

  // retry a core access from the first pclk cycle until the core has left reset
  task automatic core_write_when_ready(input logic [11:0] address, input logic [31:0] data, output int tries);
    logic [31:0] q;
    bit error;
    real started;
    tries = 0;
    forever begin
      started = $realtime;
      apb.access(1, address, data, q, error);
      if (!error)
        break;
      if (started > rose + 100.0)
        fail($sformatf("core access started %0.1f ns after rst_n rose refused", started - rose));
      tries++;
      if (tries > 200) begin
        fail($sformatf("core accesses still refused after %0d tries", tries));
        break;
      end
    end
  endtask

  // core accesses during a long rst_n: refused at once; ID and TAG stay readable
  task automatic refused_in_reset();
    logic [31:0] q;
    bit error;
    apb.access(0, A_STATUS, 0, q, error);
    if (!error)
      fail("core read during rst_n not refused");
    if (u_apb.last_waits > 0)
      fail($sformatf("refused core read during rst_n took %0d wait cycles", u_apb.last_waits));
    apb.access(1, A_DRAIN, 32'd17, q, error);
    if (!error)
      fail("core write during rst_n not refused");
    apb.rd(A_ID, q);
    if (q[31:8] !== 24'h435445)
      fail($sformatf("ID reads %08h during rst_n", q));
    apb.rd(A_TAG, q);
    if (q[5:0] !== tag_model)
      fail($sformatf("TAG %0d during rst_n, expected %0d", q[5:0], tag_model));
  endtask

  // rst_n low for length_ns, falling offset_ns after a rising edge of the selected clock; when restart is set
  // the caller takes over as soon as rst_n is high again
  task automatic core_reset(input real length_ns, input real offset_ns, input bit with_presetn, input bit restart);
    logic [31:0] q;
    bit error;
    bit aborted;
    int tries;
    longint first_try;
    if (rate_hi)
      @(posedge lclk_hi);
    else
      @(posedge lclk_lo);
    #(offset_ns);
    rst_n = 0;
    if (with_presetn) begin
      presetn = 0;
      far.flush();
    end
    fork
      begin
        #(length_ns);
        rst_n = 1;
        if (with_presetn)
          presetn = 1;
      end
      begin
        // one core access well inside the reset, once the pclk side has seen it
        if (!with_presetn && length_ns >= 60.0) begin
          #(32.0);
          apb.access(0, A_STATUS, 0, q, error);
          if (!error)
            fail("core read during rst_n not refused");
        end
      end
    join
    rose = $realtime;
    if (restart)
      return;

    // first access after rst_n rises; refused while the core is still in reset
    apb.request(0, A_STATUS, 0, q, error, aborted);
    first_try = u_apb.start_cycle;
    if (aborted)
      fail("first core access after the resets never completed");
    if (with_presetn) begin
      // presetn while the core is in reset clears TAG
      apb.rd(A_TAG, q);
      if (q[5:0] !== 0)
        fail($sformatf("TAG %0d after both resets, expected 0", q[5:0]));
      tag_model = 0;
    end
    core_write_when_ready(A_FLIT_COUNT, 32'd0, tries);
    wait_core_out(400);
    // ll_tx_ready rises about three cycles after the core leaves reset
    if (!error && !aborted && first_try < reset_end_cycle - 4)
      fail($sformatf("core access started in cycle %0d not refused, core left reset near cycle %0d", first_try,
                     reset_end_cycle - 3));
    note($sformatf("first core access after rst_n %s, accepted after %0d refused tries", error ? "refused" : "taken",
                   tries));
    apb.rd(A_STATUS, q);
    if (q[S_TX_TEST] || q[S_RX_TEST] || q[S_RUNNING] || (q[S_RX_OPEN] && cyc < reset_end_cycle + 200))
      fail($sformatf("STATUS %08h after a core reset", q));
    apb.rd_check(A_DRAIN, 256, "DRAIN after a core reset");
    apb.rd_check(A_WINDOW, 128, "WINDOW after a core reset");
    apb.rd_check(A_TX_FLITS, 0, "TX_FLITS after a core reset");
  endtask

  task automatic apb_reset_during_run();
    logic [31:0] q;
    bit error;
    bit aborted;
    fork
      apb.request(0, A_STATUS, 0, q, error, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(1.5);
        presetn = 0;
      end
    join
    if (!aborted && !error)
      note("access completed before presetn");
    #(40.0);
    presetn = 1;
    // first pclk cycle after presetn rises
    apb.rd(A_STATUS, q);
    if (sb.active && !q[S_RUNNING])
      fail($sformatf("run stopped by presetn, STATUS %08h", q));
    apb.rd(A_TAG, q);
    if (q[5:0] !== tag_model)
      fail($sformatf("TAG %0d after presetn alone, expected %0d", q[5:0], tag_model));
  endtask

  task automatic test_resets();
    int tries;
    real offset;
    longint loss_delay [2];
    power_up(1);
    wait_open();

    // a long rst_n: core accesses refused at once, ID and TAG readable
    rst_n = 0;
    #(60.0);
    refused_in_reset();
    rst_n = 1;
    wait_core_out(400);
    wait_open();

    // rst_n alone, mission traffic with phy_rx valid in every cycle, 20 ps before a clock edge
    apb.cfg(A_DRAIN, 100);
    apb.cfg(A_WINDOW, 40);
    tx_left = 100000;
    gen_rx_left = 100000;
    gen_rx_next = cyc + 1;
    wait_cycles(60);
    core_reset(40.0, hi_period - 0.020, 0, 0);
    wait_cycles(400);
    tx_left = 0;
    gen_rx_left = 0;
    wait_quiet(2000);
    check_mission_counters();

    // rst_n with a full window in flight, restart at once
    standard_config(64);
    enter_test();
    far.latency = 700;
    far.replay_latency = 20;
    start_run(0);
    while (sb.outstanding() < 128)
      @(posedge tb_clk);
    wait_cycles(30);
    note("window full; rst_n pulsed");
    after_reset_rule = 0;
    core_reset(40.0, ($urandom % 1000) * 0.001, 0, 1);
    // restart at once with the registers as the reset left them; the old run's flits are still coming back
    far.latency = 10;
    far.replay_latency = 10;
    sb.start_fuzz = 1;
    restart_run(40);
    wait_done(6000);
    apb.check_test_counters();
    leave_test();
    wait_open();

    // presetn alone during a run
    enter_test();
    far.latency = 8;
    far.replay_latency = 8;
    start_run(0);
    wait_cycles(50);
    apb_reset_during_run();
    wait_cycles(80);
    stop_run();
    wait_done(2000);
    apb.check_test_counters();

    // both resets together during a run, then mission traffic
    start_run(0);
    wait_cycles(50);
    core_reset(40.0, ($urandom % 1000) * 0.001, 1, 0);
    far.flush();
    wait_open();
    mission_traffic(10, 10, 1);
    check_mission_counters();

    // random start states
    for (int i = 0; i < 6; i++) begin
      int state;
      state = int'($urandom % 3);
      offset = ($urandom % 1000) * 0.001;
      if (state == 1) begin
        tx_left = 100000;
        gen_rx_left = 100000;
        gen_rx_next = cyc + 1;
        wait_cycles(20 + int'($urandom % 40));
      end else if (state == 2) begin
        standard_config(64);
        enter_test();
        far.latency = 5 + int'($urandom % 30);
        far.replay_latency = far.latency;
        start_run(0);
        wait_cycles(30 + int'($urandom % 60));
      end
      core_reset(40.0 + ($urandom % 30), offset, $urandom % 2, 0);
      tx_left = 0;
      gen_rx_left = 0;
      far.flush();
      wait_quiet(2000);
      wait_open();
      mission_traffic(8, 8, 0);
      check_mission_counters();
      standard_config(48);
      enter_test();
      far.latency = 9;
      far.replay_latency = 9;
      run_and_check(16, 2000);
      leave_test();
      wait_open();
    end

    // rst_n swept over the last cycles of a run that ends with a loss. The reset may cut the loss record, but a
    // record that still comes out must be the run's own (kind 3, sequence R + 1).
    for (int i = 0; i < 2; i++) begin
      loss_run_start();
      wait_done(2000);
      apb.check_test_counters();
      loss_delay[i] = sb.end_cycle - sb.test_sofs[5];
    end
    note($sformatf("loss record %0d cycles after the last flit started on phy_tx", loss_delay[0]));
    if (loss_delay[0] != loss_delay[1])
      fail($sformatf("bench: loss record %0d and then %0d cycles after the last flit", loss_delay[0], loss_delay[1]));
    for (int k = 3; k >= 0; k--) begin
      longint target;
      int records;
      loss_run_start();
      // core_reset drops rst_n just after the next edge, so the core takes the reset in cycle (record - k)
      target = sb.test_sofs[5] + loss_delay[0] - k - 2;
      if (cyc >= target)
        fail($sformatf("bench: cycle %0d for rst_n already passed", target));
      records = sb.loss_cut_records;
      wait (cyc >= target);
      core_reset(40.0, 0.3, 0, 0);
      far.flush();
      // a reset taken at the end of the record's own cycle cannot take the record back
      if (k == 0 && sb.loss_cut_records == records)
        fail("loss record missing although the core took rst_n only after its cycle");
    end
  endtask

  // six flits with RETRY 0 and the last one lost on its way back, so the first timer expiry ends the run
  task automatic loss_run_start();
    longint deadline;
    apb.cfg(A_DRAIN, 16);
    apb.cfg(A_TIMER, 64);
    apb.cfg(A_RETRY, 0);
    enter_test();
    far.flush();
    far.clear_faults();
    far.latency = 8;
    far.replay_latency = 8;
    far.drop_count[5] = 1;
    start_run(6);
    deadline = cyc + 1000;
    while (sb.test_sofs.size() < 6 && cyc < deadline)
      @(posedge tb_clk);
    if (sb.test_sofs.size() < 6)
      fail("six test flits not sent");
  endtask

  // ---------------------------------------------------------------- resets across an APB transfer
  task automatic test_reset_apb();
    logic [31:0] q;
    bit error;
    bit aborted;
    int length;
    int tries;
    power_up(1);
    apb.wr(A_DRAIN, 32'd300);
    length = u_apb.last_waits + 2;
    note($sformatf("a core write takes %0d pclk cycles", length));

    // rst_n, presetn and both, stepped across every cycle of a core write
    for (int variant = 0; variant < 3; variant++) begin
      // from two cycles before the setup phase, so that some accesses start inside the reset
      for (int step = -8; step < 4 * (length + 2); step++) begin
        logic [31:0] value;
        value = 32'd1000 + step;
        @(posedge pclk);
        fork
          begin
            @(posedge pclk);
            apb.request(1, A_DRAIN, value, q, error, aborted);
          end
          begin
            #(p_period * (2.0 + 0.25 * step) + 0.3);
            if (variant != 1)
              rst_n = 0;
            if (variant != 0)
              presetn = 0;
            #(40.0);
            rst_n = 1;
            presetn = 1;
            rose = $realtime;
          end
        join
        note($sformatf("reset variant %0d step %0d: write %s after %0d wait cycles", variant, step,
                       aborted ? "abandoned" : (error ? "refused" : "taken"), u_apb.last_waits));
        if (variant == 0 && aborted)
          fail("APB write hung across rst_n");
        // The APB side sees rst_n through two flops. When both have taken it by the setup phase's edge (steps -8 to
        // -5) the write is refused in its first access cycle, one wait; otherwise it is handed to the core first and
        // refused as soon as the reset is seen, two waits.
        if (variant == 0 && step < 0 && (!error || u_apb.last_waits > (step <= -5 ? 1 : 2)))
          fail($sformatf("core write that started in a core reset %s after %0d wait cycles",
                         error ? "refused" : "taken", u_apb.last_waits));
        // the access in the first pclk cycle after the resets is checked once for each kind
        if (variant != 0 && step > -8)
          repeat (4) @(posedge pclk);
        if (variant != 1) begin
          core_write_when_ready(A_LOG_INDEX, 32'd3, tries);
          wait_core_out(400);
          apb.rd(A_DRAIN, q);
          if (q !== 32'd256 && !(q === value && !error && !aborted))
            fail($sformatf("DRAIN %0d after a write (error %0d) crossed by rst_n, expected 256", q, error));
        end else begin
          apb.request(0, A_DRAIN, 0, q, error, aborted);
          if (aborted || error)
            fail($sformatf("read after presetn %s", aborted ? "never completed" : "refused"));
          else if (q !== value && q !== 32'd300)
            fail($sformatf("DRAIN %0d after a write crossed by presetn", q));
        end
        apb.wr(A_DRAIN, 32'd300);
        apb.rd_check(A_DRAIN, 32'd300, "DRAIN after a reset across a transfer");
        if (variant == 2)
          tag_model = 0;
        apb.rd_check(A_TAG, 32'(tag_model), "TAG after a reset across a transfer");
      end
    end
    wait_open();
    mission_traffic(8, 8, 0);
    check_mission_counters();
  endtask

  // ---------------------------------------------------------------- rate switch
  task automatic test_rate();
    logic [31:0] q;
    power_up(1);
    wait_open();
    standard_config(48);
    for (int i = 0; i < 8; i++) begin
      mission_traffic(12, 12, 0);
      check_mission_counters();
      enter_test();
      far.latency = 6 + i;
      far.replay_latency = far.latency;
      run_and_check(24, 2000);
      leave_test();
      wait_open();
      switch_rate(i % 2 == 0 ? 0 : 1);
    end
    mission_traffic(12, 12, 0);
    check_mission_counters();
    apb.rd(A_STATUS, q);
  endtask

  // ---------------------------------------------------------------- power-up on the slow clock
  task automatic test_powerup();
    phy_rate_sel = 0;
    rate_hi = 0;
    rst_n = 0;
    presetn = 0;
    #(48 + ($urandom % 10));
    presetn = 1;
    rst_n = 1;
    hi_run = 0;
    wait_core_out(400);
    id_check();
    wait_open();
    mission_traffic(24, 24, 0);
    check_mission_counters();
    standard_config(48);
    enter_test();
    far.latency = 7;
    far.replay_latency = 7;
    run_and_check(48, 2000);
    leave_test();
    wait_open();
    hi_run = 1;
    #(20);
    switch_rate(1);
    mission_traffic(16, 16, 0);
    check_mission_counters();
    scan_clock_phase();
  endtask

  // With test_mode high and scan_en low the block works as in mission mode, with scan_clk as the core clock and
  // as pclk. We hold pclk high there, so an APB side still on pclk never completes an access.
  task automatic scan_clock_phase();
    logic [31:0] q;
    flit_t x;
    bit valid_seen [9];
    bit sof_seen [9];
    logic [511:0] data_seen [9];
    bit ready_seen [9];

    // link clocks stopped, so the per-cycle drivers and monitors rest
    wait_quiet(2000);
    monitor_on = 0;
    edge_check_on = 0;
    @(negedge lclk_hi);
    hi_run = 0;
    lo_run = 0;
    #20;
    ll_tx_valid = 0;
    ll_tx_sof = 0;
    @(negedge pclk);
    #1;
    test_mode = 1;
    #1;
    pclk_hold = 1;
    apb_on_scan = 1;
    scan_run = 1;
    repeat (4) @(posedge scan_clk);

    // APB side and core on scan_clk
    apb.rd(A_ID, q);
    if (q[31:8] !== 24'h435445)
      fail($sformatf("ID reads %08h on scan_clk", q));
    apb.rd(A_STATUS, q);
    if (q[S_TX_TEST] || q[S_RX_TEST] || q[S_RUNNING])
      fail($sformatf("STATUS %08h on scan_clk", q));

    // core accesses back to back, each one waiting for the acknowledge of the one before to fall
    apb.wr(A_FLIT_COUNT, 32'h0001_2345);
    apb.rd_check(A_FLIT_COUNT, 32'h0001_2345, "FLIT_COUNT on scan_clk");
    apb.wr(A_WINDOW, 32'd77);
    apb.rd_check(A_WINDOW, 32'd77, "WINDOW on scan_clk");
    apb.rd_check(A_DRAIN, 32'(sb.drain), "DRAIN on scan_clk");

    // one pass-through flit, beat b driven after edge b and expected in cycle b + 4
    x = random_flit();
    @(posedge scan_clk);
    #1;
    ll_tx_data = x[511:0];
    ll_tx_valid = 1;
    ll_tx_sof = 1;
    for (int k = 1; k <= 8; k++) begin
      #8;
      valid_seen[k] = phy_tx_valid;
      sof_seen[k] = phy_tx_sof;
      data_seen[k] = phy_tx_data;
      ready_seen[k] = ll_tx_ready;
      #2;
      ll_tx_sof = 0;
      if (k < 4) begin
        ll_tx_data = x[512*k +: 512];
      end else begin
        ll_tx_valid = 0;
        ll_tx_data = '0;
      end
    end
    for (int k = 1; k <= 8; k++) begin
      if (k <= 4 && ready_seen[k] !== 1'b1)
        fail($sformatf("ll_tx_ready low in scan_clk cycle %0d", k));
      if (k >= 4 && k <= 7) begin
        if (valid_seen[k] !== 1'b1 || sof_seen[k] !== (k == 4) || data_seen[k] !== x[512*(k-4) +: 512])
          fail($sformatf("beat %0d not on phy_tx three scan_clk cycles after ll_tx", k - 4));
      end else if (valid_seen[k] !== 1'b0) begin
        fail($sformatf("phy_tx_valid high in scan_clk cycle %0d, the beats are due in cycles 4 to 7", k));
      end
    end
    note("APB read and a pass-through flit on scan_clk");

    // back to the link clocks through a core reset
    scan_run = 0;
    #20;
    apb_on_scan = 0;
    pclk_hold = 0;
    hi_run = 1;
    lo_run = 1;
    #40;
    test_mode = 0;
    #20;
    pulse_rst_n(60);
    monitor_on = 1;
    edge_check_on = 1;
    wait_core_out(400);
    id_check();
  endtask

  // ---------------------------------------------------------------- model-check counterexamples
  // start a run in the first cycle after a core reset that the block allows, TEST and START in one write
  task automatic restart_run(input int flits);
    logic [31:0] q;
    bit error;
    int tries;
    tx_ready_rule = 0;
    may_check_from = cyc;
    may_check_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_write_when_ready(A_FLIT_COUNT, flits, tries);
    sb.mirror(A_FLIT_COUNT, flits);
    tag_model = tag_model + 1;
    sb.start(tag_model, cyc);
    tries = 0;
    forever begin
      apb.access(1, A_CTRL, C_TEST | C_START, q, error);
      if (!error) begin
        if (sb.start_fuzz) begin
          sb.start_fuzz = 0;
          sb.fuzz_until = cyc + 4;
        end
        break;
      end
      tries++;
      if (tries > 200) begin
        fail("start refused for 200 tries after a core reset");
        break;
      end
    end
    test_entered = cyc;
    must_check_from = cyc + 4;
    must_check_until = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_core_out(400);
    after_reset_rule = 1;
    apb.rd_check(A_TAG, 32'(tag_model), "TAG of the run started after a core reset");
    note($sformatf("run %0d started after %0d refused tries", tag_model, tries));
  endtask

  // a fresh far end and a fresh run configuration for each case
  task automatic model_case(input string what, input int window);
    wait_quiet(4000);
    note({"model case: ", what});
    far.flush();
    far.clear_faults();
    far.latency = 8;
    far.replay_latency = 8;
    apb.cfg(A_WINDOW, window);
    apb.cfg(A_RETRY, 2);
    apb.cfg(A_TIMER, 200);
    apb.cfg(A_FLIP_EVERY, 0);
  endtask

  task automatic expect_replays(input int count, input string what);
    if (sb.count_lo[N_TX_REPLAY] != count)
      fail($sformatf("%s: %0d replay requests, expected %0d", what, sb.count_lo[N_TX_REPLAY], count));
  endtask

  task automatic test_model();
    logic [31:0] q;
    logic [5:0] tag_a;
    power_up(1);
    standard_config(16);
    enter_test();

    // 1a: run tag across an APB reset that follows a core reset
    model_case("1a, run tag across an APB reset after a core reset", 2);
    far.hold_all = 1;
    start_run(4);
    tag_a = tag_model;
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(20);
    after_reset_rule = 0;
    core_reset(40.0, 0.3, 0, 1);
    wait_core_out(400);
    repeat (6) @(posedge pclk);
    presetn = 0;
    #(40.0);
    presetn = 1;
    repeat (3) @(posedge pclk);
    apb.rd_check(A_TAG, 32'(tag_a), "TAG after presetn alone");
    apb.cfg(A_DRAIN, 16);
    apb.cfg(A_WINDOW, 2);
    restart_run(4);
    if (tag_model == tag_a)
      fail("run B took the tag of run A");
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(12);
    far.release_held(cyc);
    far.hold_all = 0;
    wait_done(3000);
    apb.check_test_counters();
    if (sb.count_lo[N_RX_OTHER_TAG] < 2)
      fail("run A's flits not dropped as another run's");

    // 1b: APB reset during run A, core reset with A's flits in the far end, B's flit 0 lost on its way out
    model_case("1b, A's flit 0 resent in place of B's", 2);
    far.hold_all = 1;
    start_run(4);
    tag_a = tag_model;
    wait_cycles(10);
    presetn = 0;
    #(40.0);
    presetn = 1;
    repeat (3) @(posedge pclk);
    apb.rd_check(A_TAG, 32'(tag_a), "TAG after presetn alone during a run");
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(20);
    after_reset_rule = 0;
    core_reset(40.0, 0.3, 0, 1);
    far.held.delete();
    far.hold_all = 0;
    far.drop_out_count[0] = 1;
    wait_core_out(400);
    repeat (4) @(posedge pclk);
    apb.cfg(A_DRAIN, 16);
    apb.cfg(A_WINDOW, 2);
    apb.cfg(A_RETRY, 2);
    apb.cfg(A_TIMER, 200);
    restart_run(4);
    wait_done(6000);
    apb.check_test_counters();
    if (!sb.ended_loss)
      fail("run B did not end with the loss of flit 0");
    if (sb.count_lo[N_RX_OTHER_TAG] < 1)
      fail("run A's resent flit not dropped as another run's");

    // 2: flit 0 lost on its way out, the far end ignores the requests
    model_case("2, flit lost on its way out", 2);
    far.drop_out_count[0] = 1;
    run_and_check(2, 4000);
    if (!sb.ended_loss)
      fail("no loss after the retry limit");
    expect_replays(3, "case 2");
    if (far.ignored_requests != 3)
      fail($sformatf("far end saw %0d requests it could not answer, expected 3", far.ignored_requests));

    // 3a: the same with the window full
    model_case("3a, request with a full window", 2);
    far.drop_out_count[0] = 1;
    run_and_check(0, 4000);
    if (!sb.ended_loss)
      fail("no loss after the retry limit with a full window");
    expect_replays(3, "case 3a");

    // 3b: flit 0 returns with a bad CRC while the window is full
    model_case("3b, bad CRC with a full window", 2);
    far.corrupt_count[0] = 1;
    run_and_check(6, 3000);
    expect_replays(1, "case 3b");

    // 4: lost last flit, a lost window, and an outage past the retries
    model_case("4a, last flit lost on its way back", 2);
    far.drop_count[7] = 1;
    run_and_check(8, 3000);
    if (sb.ended_loss || sb.count_lo[N_TIMER_EXPIRED] != 1)
      fail("case 4a: the timer did not recover the last flit once");
    model_case("4b, a whole window lost on its way back", 2);
    far.drop_count[3] = 1;
    far.drop_count[4] = 1;
    run_and_check(10, 3000);
    if (sb.ended_loss)
      fail("case 4b ended with a loss");
    model_case("4c, outage past the retries", 2);
    start_run(0);
    while (sb.retired < 6)
      @(posedge tb_clk);
    far.outage_from = cyc;
    wait_done(4000);
    apb.check_test_counters();
    apb.check_log(8);
    if (!sb.ended_loss)
      fail("case 4c: no loss after an outage");
    far.outage_from = -1;

    // 5: a bad old flit asks for a replay that duplicates B's first flits
    model_case("5, duplicates after a replay", 2);
    far.hold_all = 1;
    start_run(2);
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(20);
    after_reset_rule = 0;
    core_reset(40.0, 0.3, 0, 1);
    far.drop_held(8'd0);
    far.corrupt_count[1] = 1;
    wait_core_out(400);
    repeat (4) @(posedge pclk);
    apb.cfg(A_DRAIN, 16);
    apb.cfg(A_WINDOW, 2);
    restart_run(4);
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(12);
    far.release_held(cyc);
    far.hold_all = 0;
    wait_done(3000);
    apb.check_test_counters();
    if (sb.count_lo[N_RX_OUT_WINDOW] < 2 || sb.count_lo[N_RX_MISCOMPARE] != 0)
      fail("case 5: the second copies were not counted outside the window");

    // 6: an old flit after a core reset
    model_case("6, old flit after a core reset", 2);
    far.drop_out_count[0] = 1;
    far.hold_count[1] = 1;
    start_run(2);
    while (sb.sent < 2)
      @(posedge tb_clk);
    wait_cycles(20);
    after_reset_rule = 0;
    core_reset(40.0, 0.3, 0, 1);
    wait_core_out(400);
    restart_run(2);
    far.release_held(cyc);
    wait_done(3000);
    apb.check_test_counters();
    expect_replays(0, "case 6");
    if (sb.count_lo[N_RX_OTHER_TAG] != 1)
      fail("case 6: the old flit was not dropped as another run's");

    // 7: window stall at 2, 3 and 128, then four loop delays
    for (int i = 0; i < 3; i++) begin
      int w;
      w = (i == 0) ? 2 : (i == 1) ? 3 : 128;
      model_case($sformatf("7, window stall at %0d", w), w);
      apb.cfg(A_TIMER, 4000);
      far.hold_all = 1;
      start_run(0);
      wait_cycles(80 + 4 * w);
      if (sb.sent != w)
        fail($sformatf("%0d test flits sent with the window at %0d and nothing returned", sb.sent, w));
      far.release_first(cyc);
      wait_cycles(60);
      if (sb.sent != w + 1)
        fail($sformatf("%0d test flits sent after flit 0 returned, window %0d", sb.sent, w));
      far.hold_all = 0;
      far.release_held(cyc);
      stop_run();
      wait_done(4000);
    end
    for (int d = 0; d < 4; d++) begin
      model_case($sformatf("7, window 2 at loop delay %0d", 5 + d), 2);
      far.latency = 5 + d;
      far.replay_latency = 5 + d;
      run_and_check(16, 2000);
      if (sb.most_outstanding != 2)
        fail($sformatf("at most %0d flits outstanding at window 2", sb.most_outstanding));
    end

    // 8 and 9: sustained load at four loop delays; the record trails beat 3 by five cycles in every slot phase
    for (int d = 0; d < 4; d++) begin
      model_case($sformatf("8, sustained load at loop delay %0d", 5 + d), 128);
      far.latency = 5 + d;
      far.replay_latency = 5 + d;
      run_and_check(48, 2000);
      expect_replays(0, "case 8");
      note($sformatf("loop delay %0d: records %0d to %0d cycles after beat 3", 5 + d, sb.run_verdict_min,
                     sb.run_verdict_max));
      if (sb.run_verdict_min != 5 || sb.run_verdict_max != 5)
        fail($sformatf("records %0d to %0d cycles after beat 3 at loop delay %0d, expected 5 in every slot phase",
                       sb.run_verdict_min, sb.run_verdict_max, 5 + d));
    end

    // 10: a bad CRC byte in beat 3 at four loop delays
    for (int d = 0; d < 4; d++) begin
      model_case($sformatf("10, CRC byte corrupted at loop delay %0d", 5 + d), 2);
      far.latency = 5 + d;
      far.replay_latency = 5 + d;
      far.corrupt_byte = 245;
      far.corrupt_count[5] = 1;
      run_and_check(12, 3000);
      expect_replays(1, "case 10");
    end

    // 11: phy_tx wired straight back to phy_rx
    model_case("11, loop without delay", 128);
    loop_direct = 1;
    run_and_check(48, 2000);
    loop_direct = 0;
    expect_replays(0, "case 11");

    // 12: one request at a time
    model_case("12, one request at a time", 3);
    apb.cfg(A_TIMER, 1000);
    far.corrupt_count[0] = 1;
    run_and_check(6, 3000);
    expect_replays(1, "case 12");

    // 13: far-end buffer of exactly one window, at 2 and 128
    model_case("13, far-end buffer of one window at 2", 2);
    far.keep_limit = 2;
    far.drop_count[3] = 1;
    run_and_check(8, 3000);
    if (sb.ended_loss)
      fail("case 13: loss with a buffer of one window");
    model_case("13, far-end buffer of one window at 128", 128);
    apb.cfg(A_TIMER, 4000);
    far.keep_limit = 128;
    far.latency = 600;
    far.replay_latency = 8;
    far.drop_count[0] = 1;
    run_and_check(160, 8000);
    if (sb.ended_loss)
      fail("case 13: loss with a buffer of one window");

    // 14: the far end goes back to its oldest kept flit
    model_case("14, far end goes back too far", 128);
    apb.cfg(A_TIMER, 4000);
    far.keep_limit = 128;
    far.go_oldest = 1;
    far.drop_count[150] = 1;
    run_and_check(200, 8000);
    if (sb.count_lo[N_RX_OUT_WINDOW] < 100 || sb.count_lo[N_RX_MISCOMPARE] != 0)
      fail("case 14: the far end's extra copies were not all outside the window");

    // 15: the far end echoes replay requests
    model_case("15, far end returns replay requests", 2);
    far.echo_requests = 1;
    far.drop_count[4] = 1;
    run_and_check(12, 3000);
    if (sb.count_lo[N_RX_OTHER_TYPE] < 1)
      fail("case 15: the returned request was not dropped as another type");
    far.clear_faults();
    leave_test();
  endtask

  // ---------------------------------------------------------------- power-up between tests
  // Both resets again, so TAG starts from 0, and a far end that keeps nothing of earlier runs
  task automatic fresh_start(input bit select_hi);
    wait_quiet(4000);
    sb.end_run();
    sb.start_fuzz = 0;
    far.flush();
    far.clear_faults();
    loop_direct = 0;
    ready_mode = 0;
    rx_junk = 0;
    rx_period = 0;
    rx_random_header = 0;
    after_reset_rule = 1;
    if (rate_hi != select_hi)
      switch_rate(select_hi);
    // the resets fall between two clock edges, never on one
    #((100 + $urandom % 800) * 0.001 * (rate_hi ? hi_period : lo_period));
    power_up(select_hi);
    apb.stage_known = 0;
  endtask

  // ---------------------------------------------------------------- return timer against an advance
  // With RETRY 0 and TIMER 150 the returned flit's verdict meets the expiry that ends the run. Either the advance
  // wins and the run ends normally, or the expiry wins and the flit is outside the window; it is never both.
  task automatic test_race_expiry();
    fresh_start(1);
    standard_config(16);
    enter_test();
    apb.cfg(A_TIMER, 150);
    apb.cfg(A_RETRY, 0);

    // one flit, returned whole with beat 0 136 to 142 cycles after it left
    for (int latency = 136; latency <= 142; latency++) begin
      race_loop(latency, 0);
      run_and_check(1, 2000);
      apb.check_log(4);
      race_outcome(1);
    end

    // eight flits, only flit 0 returned
    for (int latency = 138; latency <= 140; latency++) begin
      race_loop(latency, 0);
      for (int s = 1; s < 8; s++)
        far.drop_count[s] = 1;
      run_and_check(8, 3000);
      apb.check_log(4);
      race_outcome(8);
    end

    // flit 0 returned with a bad CRC, so its replay request waits for a slot while the run ends with a loss
    for (int latency = 139; latency <= 144; latency++) begin
      race_loop(latency, 1);
      run_and_check(1, 2000);
      apb.check_log(4);
    end
    far.clear_faults();
    leave_test();
  endtask

  task automatic race_loop(input int latency, input bit corrupt);
    string how;
    wait_quiet(2000);
    far.flush();
    far.clear_faults();
    far.latency = latency;
    far.replay_latency = 20;
    if (corrupt)
      far.corrupt_count[0] = 1;
    how = "";
    if (corrupt)
      how = ", with a bad CRC";
    note($sformatf("flit 0 comes back %0d cycles after it left%s", latency, how));
  endtask

  task automatic race_outcome(input int flits);
    logic [31:0] good;
    logic [31:0] outside;
    logic [31:0] lost;
    logic [31:0] expired;
    apb.rd(counter_address(N_RX_GOOD), good);
    apb.rd(counter_address(N_RX_OUT_WINDOW), outside);
    apb.rd(counter_address(N_LOST), lost);
    apb.rd(counter_address(N_TIMER_EXPIRED), expired);
    if (good + lost != flits || good + outside != 1 || expired != (good == 1 && flits == 1 ? 0 : 1))
      fail($sformatf("flit 0 of %0d both retired and lost: RX_GOOD %0d, RX_OUT_WINDOW %0d, LOST %0d, %s %0d", flits,
                     good, outside, lost, "TIMER_EXPIRED", expired));
  endtask

  // ---------------------------------------------------------------- counter clear against a prescaler carry
  bit clear_watch = 0;
  longint clear_tx_sofs [$];
  longint clear_rx_sofs [$];

  always @(posedge tb_clk) begin
    if (clear_watch && ll_tx_valid && ll_tx_ready && ll_tx_sof)
      clear_tx_sofs.push_back(cyc);
    if (clear_watch && ll_rx_valid && ll_rx_sof)
      clear_rx_sofs.push_back(cyc);
  end

  function automatic int count_from(ref longint cycles [$], input longint first);
    int n;
    n = 0;
    foreach (cycles[i])
      if (cycles[i] >= first)
        n++;
    return n;
  endfunction

  // Streams back to back make every counter wrap its prescaler once in 64 cycles. The write is moved by one cycle
  // at a time against the streams, so the clear or start acts once in every cycle of that period.
  task automatic test_race_clear();
    logic [31:0] q;
    longint written;
    longint done;
    fresh_start(1);
    wait_open();

    // CTRL.CLEAR in mission mode, LL_TX_FLITS and LL_RX_FLITS read after the streams stop
    for (int offset = 0; offset < 64; offset++) begin
      apb.wr(A_CTRL, C_CLEAR);
      @(posedge pclk);
      tx_gap_max = 0;
      gen_rx_gap_max = 0;
      tx_left = 1000;
      gen_rx_left = 1000;
      tx_next = cyc + 2 + offset;
      gen_rx_next = cyc + 2 + offset;
      clear_tx_sofs.delete();
      clear_rx_sofs.delete();
      clear_watch = 1;
      repeat (12) @(posedge pclk);
      apb.wr(A_CTRL, C_CLEAR);
      written = u_apb.start_cycle;
      done = cyc;
      tx_left = 0;
      gen_rx_left = 0;
      wait_quiet(2000);
      clear_watch = 0;
      wait_cycles(60);
      apb.rd(A_LL_RX_FLITS, q);
      check_range($sformatf("LL_RX_FLITS after CTRL.CLEAR at offset %0d", offset), q,
                   count_from(clear_rx_sofs, done + 4), count_from(clear_rx_sofs, written - 4));
      apb.rd(A_LL_TX_FLITS, q);
      check_range($sformatf("LL_TX_FLITS after CTRL.CLEAR at offset %0d", offset), q,
                   count_from(clear_tx_sofs, done + 4), count_from(clear_tx_sofs, written - 4));
    end

    // a start and a stop in one write, with other-type flits back to back in test mode
    enter_test();
    for (int offset = 0; offset < 64; offset++) begin
      apb.wr(A_CTRL, C_TEST | C_CLEAR);
      sb.clear_counts();
      @(posedge pclk);
      gen_rx_gap_max = 0;
      gen_rx_left = 1000;
      gen_rx_next = cyc + 2 + offset;
      repeat (12) @(posedge pclk);
      tag_model = tag_model + 1;
      sb.start(tag_model, cyc);
      sb.stop(cyc);
      sb.start_fuzz = 1;
      apb.wr(A_CTRL, C_TEST | C_START | C_STOP);
      sb.start_fuzz = 0;
      sb.fuzz_until = cyc + 4;
      gen_rx_left = 0;
      wait_done(2000);
      for (int i = N_RX_FLITS; i <= N_RX_OTHER_TYPE; i += N_RX_OTHER_TYPE - N_RX_FLITS) begin
        apb.rd(counter_address(i), q);
        check_range($sformatf("%s after a start at offset %0d", counter_name(i), offset), q, sb.count_lo[i],
                    sb.count_hi[i]);
      end
    end
    leave_test();

    // counters back to zero for the mission checks
    wait_open();
    apb.wr(A_CTRL, C_CLEAR);
    dd_lo = 0;
    dd_hi = 0;
    dl_lo = 0;
    dl_hi = 0;
    drop_lo = 0;
    drop_hi = 0;
    llrx_lo = 0;
    llrx_hi = 0;
    lltx_lo = 0;
    lltx_hi = 0;
    mission_traffic(6, 6, 0);
    check_mission_counters();
  endtask

  // ---------------------------------------------------------------- rst_n in test mode with a flit waiting
  // Test mode without a run holds ll_tx_ready low while the link layer offers beat 0. Nothing returns, so every
  // port output stays low from rst_n falling until the core has left reset.
  task automatic test_reset_ready();
    fresh_start(1);
    wait_open();
    for (int i = 0; i < 8; i++) begin
      if (i == 4)
        switch_rate(0);
      enter_test();
      tx_gap_max = 0;
      tx_left = 1;
      wait_cycles(8 + i);
      fork
        core_reset(40.0, ($urandom % 1000) * 0.001 * (rate_hi ? hi_period : lo_period), 0, 0);
        outputs_low_in_reset();
      join
      wait_quiet(2000);
      wait_open();
    end
    mission_traffic(6, 6, 0);
    check_mission_counters();
  endtask

  function automatic string port_outputs();
    return $sformatf("ll_tx_ready %b phy_tx_valid %b ll_rx_valid %b evt_valid %b", ll_tx_ready, phy_tx_valid,
                     ll_rx_valid, evt_valid);
  endfunction

  task automatic outputs_low_in_reset();
    int cycles;
    int after;
    wait (!rst_n);
    cycles = 0;
    after = 0;
    while (after < 16) begin
      @(posedge tb_clk);
      cycles++;
      if (rst_n)
        after++;
      if (ll_tx_ready || phy_tx_valid || ll_rx_valid || evt_valid) begin
        fail($sformatf("port output high %0d cycles after rst_n fell in test mode (%s)", cycles, port_outputs()));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------- power-up from start states made at the ports
  // Both resets fall at a random moment of a rate change, so the switch may have no enable high and give no core
  // clock for the whole reset. The port outputs must be low four lclk_lo cycles after rst_n falls and stay low
  // until the core has left reset.
  task automatic test_powerup_ports();
    fresh_start(1);
    for (int i = 0; i < 48; i++) begin
      bit to_hi;
      real delay;
      wait_quiet(2000);
      wait_cycles(4 + int'($urandom % 8));
      to_hi = !rate_hi;
      delay = 0.5 * i + ($urandom % 500) * 0.001;
      monitor_on = 0;
      edge_check_on = 0;
      phy_rate_sel = to_hi;
      #(delay);
      fork
        begin
          rst_n = 0;
          presetn = 0;
          #(40.0 + ($urandom % 20));
          presetn = 1;
          rst_n = 1;
        end
        begin
          if (to_hi)
            @(negedge lclk_hi);
          else
            @(negedge lclk_lo);
          rate_hi = to_hi;
        end
        outputs_low_at_powerup(to_hi, delay);
      join
      tag_model = 0;
      wait_core_out(400);
      id_check();
      if (i % 8 == 7) begin
        wait_open();
        mission_traffic(4, 4, 0);
        check_mission_counters();
      end
    end
  endtask

  task automatic outputs_low_at_powerup(input bit to_hi, input real delay);
    real fall;
    real rose;
    real core_period;
    string when;
    fall = $realtime;
    rose = -1.0;
    core_period = to_hi ? hi_period : lo_period;
    #(4 * lo_period);
    forever begin
      if (rst_n && rose < 0)
        rose = $realtime;
      if (ll_tx_ready && rose >= 0 && $realtime >= rose + 16 * core_period)
        break;
      if (ll_tx_ready || phy_tx_valid || ll_rx_valid || evt_valid) begin
        when = "";
        if (rose >= 0)
          when = " and rose again";
        fail($sformatf("port output high %0.3f ns after both resets fell %0.3f ns into a rate change%s (%s)",
                       $realtime - fall, delay, when, port_outputs()));
        break;
      end
      if ($realtime > fall + 2000.0)
        break;
      @(phy_tx_valid or ll_rx_valid or evt_valid or ll_tx_ready or rst_n or posedge lclk_lo);
    end
  endtask

  // ---------------------------------------------------------------- presetn cutting a start
  // TAG must name the run that the core started, also when presetn abandoned the CTRL write that started it
  task automatic test_tag_cut();
    fresh_start(1);
    standard_config(16);
    enter_test();
    apb.cfg(A_TIMER, 300);
    apb.cfg(A_RETRY, 0);
    for (int after_edge = 1; after_edge <= 2; after_edge++) begin
      bit taken;
      cut_start(after_edge, taken);

      // a start that is not cut, with the flits of the cut run coming back during it
      far.hold_all = 0;
      start_run(4);
      while (sb.sent < 2)
        @(posedge tb_clk);
      far.release_held(cyc);
      wait_done(3000);
      apb.check_test_counters();
      if (taken && sb.count_lo[N_RX_OTHER_TAG] != 4)
        fail($sformatf("%0d flits of the cut run dropped as another run's, expected 4", sb.count_lo[N_RX_OTHER_TAG]));
    end
    far.clear_faults();
    leave_test();
  endtask

  // a CTRL write of TEST and START, with presetn falling just after the given pclk edge past its setup edge
  task automatic cut_start(input int after_edge, output bit taken);
    logic [31:0] q;
    bit error;
    bit aborted;
    logic [5:0] tag_before;
    string what;
    far.flush();
    far.clear_faults();
    far.hold_all = 1;
    apb.cfg(A_FLIT_COUNT, 4);
    tag_before = tag_model;
    tag_model = tag_model + 1;
    sb.start(tag_model, cyc);
    fork
      apb.request(1, A_CTRL, C_TEST | C_START, q, error, aborted);
      begin
        wait (apb_psel);
        @(posedge pclk);
        repeat (after_edge) @(posedge pclk);
        #(1.0);
        presetn = 0;
        #(40.0);
        presetn = 1;
      end
    join
    if (!aborted)
      fail($sformatf("bench: the start write completed before presetn (error %0d)", error));

    // the core may or may not have taken the start; TAG must agree with what it did
    apb.rd(A_STATUS, q);
    taken = q[S_RUNNING];
    what = "taken by the core";
    if (!taken) begin
      what = "not taken";
      tag_model = tag_before;
      sb.end_run();
    end
    note($sformatf("start cut by presetn after pclk edge %0d past its setup edge: %s", after_edge, what));
    apb.rd_check(A_TAG, 32'(tag_model), {"TAG after a start cut by presetn and ", what});
    if (taken) begin
      wait_done(3000);
      apb.check_test_counters();
      if (!sb.ended_loss)
        fail("the cut run did not end with a loss");
    end
  endtask

  // ---------------------------------------------------------------- STATUS while flits return
  // Every flit comes back 400 cycles after it left, so R advances every four cycles while STATUS is read back to
  // back. RETIRE and OUTSTANDING must come from one cycle, so RETIRE + OUTSTANDING names the last flit sent.
  task automatic test_status_pair();
    logic [31:0] q;
    int meeting;
    fresh_start(1);
    standard_config(16);
    enter_test();
    meeting = 0;
    for (int run = 0; run < 8; run++) begin
      far.flush();
      far.clear_faults();
      far.latency = 400 + run;
      far.replay_latency = far.latency;
      start_run(40);
      forever begin
        longint sent_before;
        sent_before = sb.sent;
        apb.rd(A_STATUS, q);
        if (q[S_DONE] && !q[S_RUNNING])
          break;
        if (sent_before != 40 || sb.sent != 40)
          continue;
        if (8'(q[23:16] + q[31:24]) != 8'd39)
          fail($sformatf("STATUS reads RETIRE %0d and OUTSTANDING %0d while the last flit sent is 39", q[23:16],
                         q[31:24]));
        if (q[23:16] != 8'd255 && q[23:16] != 8'd39)
          meeting++;
      end
      wait_done(2000);
      apb.check_test_counters();
    end
    note($sformatf("%0d STATUS reads while flits were retiring", meeting));
    if (meeting < 12)
      fail($sformatf("bench: only %0d STATUS reads while flits were retiring", meeting));
    leave_test();
  endtask
