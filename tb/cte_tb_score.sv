// Scoreboard of the test mode: expected test flits, replay requests, verdicts, counters, log and capture
`timescale 1ns/1ps
package cte_tb_score_pkg;
  import cte_tb_pkg::*;

  class cte_tb_score;
    // configuration as written over APB
    int num_gen;
    int gen_mode [8];
    logic [30:0] gen_seed [8];
    int slot_map [15];
    int table_len;
    int flip_every;
    int window;
    int timer;
    int retry;
    int flit_count;
    int drain;
    beat_t pattern [64];
    beat_t flipmask [64];
    bit pattern_written [64];
    bit flipmask_written [64];

    // run state
    bit active;
    bit stopping;
    longint stop_cycle;
    logic [5:0] tag;
    logic [5:0] tag_before;
    bit start_fuzz;
    longint fuzz_until;
    longint sent;
    longint retired;
    logic [7:0] retire;
    int flips;
    int flip_once_pending;
    longint flip_once_deadline;
    longint timer_base;
    int timer_requests;
    bit request_out;
    bit loss_expected;
    bit ended_loss;
    bit loss_cut;
    logic [7:0] loss_cut_seq;
    int loss_cut_records;
    longint start_cycle;
    longint end_cycle;
    cte_tb_gen gen [8];
    flit_t plain_flit [256];
    longint last_test_sof;
    longint test_sofs [$];

    typedef struct {
      logic [7:0] seq_lo;
      longint made;
      longint due;
      int tests_after;
      bit after_loss;
    } request_t;
    request_t requests [$];

    typedef struct {
      longint beat3;
      logic [7:0] seq;
      logic [14:0] mask;
      bit crc_err;
      int kind;
      int alt_kind;
      bit optional;
      int id;
      int log_index;
      bit ends_run;
      bit race;
      bit late_window;
    } record_t;
    record_t records [$];

    // state before an advance that met the expiry ending the run, kept in case the expiry wins
    logic [7:0] race_retire;
    longint race_retired;
    bit race_active;
    longint race_timer_base;
    int race_timer_requests;
    bit race_request_out;

    longint count_lo [N_COUNTERS];
    longint count_hi [N_COUNTERS];

    typedef struct {
      int kind;
      logic [5:0] tag;
      logic [7:0] seq;
      logic [14:0] mask;
      longint cycle;
    } log_t;
    log_t log [$];
    longint log_total;
    flit_t capture [$];
    logic [7:0] capture_seq [$];

    int verdict_max;
    int run_verdict_min;
    int run_verdict_max;
    int records_seen;
    int most_outstanding;
    int request_lag_max;
    longint record_cycles [$];
    bit allow_late_requests;

    function new();
      num_gen = 2;
      for (int g = 0; g < 8; g++) begin
        gen_mode[g] = 0;
        gen_seed[g] = 31'h7FFFFFFF;
        gen[g] = new();
      end
      for (int s = 0; s < 15; s++)
        slot_map[s] = 0;
      for (int e = 0; e < 64; e++) begin
        pattern[e] = '0;
        flipmask[e] = '0;
        pattern_written[e] = 0;
        flipmask_written[e] = 0;
      end
      table_len = 64;
      flip_every = 0;
      window = 128;
      timer = 1024;
      retry = 4;
      flit_count = 0;
      drain = 256;
      active = 0;
      stopping = 0;
      stop_cycle = 0;
      tag = 0;
      tag_before = 0;
      start_fuzz = 0;
      fuzz_until = -1;
      sent = 0;
      retired = 0;
      retire = 8'hFF;
      flips = 0;
      flip_once_pending = 0;
      flip_once_deadline = 0;
      timer_base = 0;
      timer_requests = 0;
      request_out = 0;
      loss_expected = 0;
      ended_loss = 0;
      loss_cut = 0;
      loss_cut_seq = 0;
      loss_cut_records = 0;
      start_cycle = 0;
      end_cycle = -1;
      last_test_sof = -1000;
      verdict_max = 0;
      run_verdict_min = 1000;
      run_verdict_max = 0;
      records_seen = 0;
      most_outstanding = 0;
      request_lag_max = 0;
      allow_late_requests = 0;
      clear_counts();
      log_total = 0;
    endfunction

    function void clear_counts();
      for (int i = 0; i < N_COUNTERS; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
    endfunction

    function void count(input int index, input bit sure);
      if (sure)
        count_lo[index]++;
      count_hi[index]++;
    endfunction

    // byte j of entry e is entry_step * e + byte_step * j, for the known-answer cases
    function void fill_pattern(input int entry_step, input int byte_step);
      for (int e = 0; e < 64; e++) begin
        pattern_written[e] = 1;
        for (int j = 0; j < 64; j++)
          pattern[e][8*j +: 8] = 8'(entry_step * e + byte_step * j);
      end
    endfunction

    function void fill_flipmask(input int entry_step, input int byte_step);
      for (int e = 0; e < 64; e++) begin
        flipmask_written[e] = 1;
        for (int j = 0; j < 64; j++)
          flipmask[e][8*j +: 8] = 8'(entry_step * e + byte_step * j);
      end
    endfunction

    // effective values of the registers
    function void set_window(input int value);
      window = (value == 0 || value > 128) ? 128 : value;
    endfunction

    function void set_timer(input int value);
      timer = (value == 0) ? 65536 : value;
    endfunction

    function void set_table_len(input int value);
      table_len = (value == 0 || value > 64) ? 64 : value;
    endfunction

    function void mirror(input logic [11:0] address, input logic [31:0] data);
      int g;
      case (address)
        A_FLIT_COUNT: flit_count = int'(data);
        A_WINDOW: set_window(int'(data[7:0]));
        A_TIMER: set_timer(int'(data[15:0]));
        A_RETRY: retry = int'(data[3:0]);
        A_DRAIN: drain = int'(data[15:0]);
        A_FLIP_EVERY: flip_every = int'(data[15:0]);
        A_TABLE_LEN: set_table_len(int'(data[6:0]));
        A_SLOT_MAP0: for (int s = 0; s < 10; s++) slot_map[s] = int'(data[3*s +: 3]);
        A_SLOT_MAP1: for (int s = 10; s < 15; s++) slot_map[s] = int'(data[3*(s-10) +: 3]);
        default: begin
          if (address >= A_GEN_MODE && address < A_GEN_MODE + 12'h40) begin
            g = int'((address - A_GEN_MODE) / 8);
            if (address[2])
              gen_seed[g] = data[30:0];
            else
              gen_mode[g] = int'(data[1:0]);
          end
        end
      endcase
    endfunction

    // values after a core reset
    function void reset_registers();
      set_window(128);
      set_timer(1024);
      retry = 4;
      drain = 256;
      flit_count = 0;
      flip_every = 0;
      set_table_len(64);
      for (int s = 0; s < 15; s++)
        slot_map[s] = 0;
      for (int g = 0; g < 8; g++) begin
        gen_mode[g] = 0;
        gen_seed[g] = 31'h7FFFFFFF;
      end
      flip_once_pending = 0;
      active = 0;
      loss_cut = 0;
      sent = 0;
      retired = 0;
    endfunction

    // rst_n fell: the run is over, but a loss record already on its way may still come out
    function void cut();
      loss_cut = active && loss_expected;
      loss_cut_seq = 8'(retire + 1);
      active = 0;
    endfunction

    function int outstanding();
      return int'(sent - retired);
    endfunction

    function void start(input logic [5:0] new_tag, input longint cycle);
      tag_before = tag;
      tag = new_tag;
      active = 1;
      stopping = 0;
      sent = 0;
      retired = 0;
      retire = 8'hFF;
      flips = 0;
      timer_base = cycle;
      timer_requests = 0;
      request_out = 0;
      loss_expected = (retry == 0);
      ended_loss = 0;
      loss_cut = 0;
      start_cycle = cycle;
      for (int g = 0; g < 8; g++)
        gen[g].load(gen_mode[g], gen_seed[g]);
      clear_counts();
      log.delete();
      log_total = 0;
      capture.delete();
      capture_seq.delete();
      requests.delete();
      test_sofs.delete();
      most_outstanding = 0;
      end_cycle = -1;
      run_verdict_min = 1000;
      run_verdict_max = 0;
    endfunction

    function void stop(input longint cycle);
      stopping = 1;
      stop_cycle = cycle;
    endfunction

    // the run has ended (DONE read back)
    function void end_run();
      active = 0;
    endfunction

    // next expected test flit: plain is the history entry, the return value is what is sent
    function flit_t next_flit(output flit_t plain, output bit every);
      beat_t words [8][4];
      flit_t u;
      int g;
      int p;
      u = '0;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < num_gen; i++) begin
          if (gen[i].mode == 2 && !pattern_written[gen[i].word_index % table_len])
            fail($sformatf("bench: pattern table entry %0d used before it was written", gen[i].word_index % table_len));
          words[i][b] = gen[i].next(pattern[gen[i].word_index % table_len]);
        end
      u[7:0] = 8'(sent);
      u[15:14] = 2'b01;
      u[13:8] = tag;
      for (p = 2; p < 242; p++) begin
        g = slot_map[(p - 2) / 16];
        if (g < num_gen)
          u[8*p +: 8] = words[g][p / 64][8*(p % 64) +: 8];
      end
      plain = with_crc(u);
      every = (flip_every > 0) && ((sent % flip_every) == flip_every - 1);
      return plain;
    endfunction

    function flit_t flipped(input flit_t plain, input int k);
      flit_t m;
      for (int b = 0; b < 4; b++)
        m[512*b +: 512] = flipmask[4 * (k % 16) + b];
      if (!flipmask_written[4 * (k % 16)])
        fail($sformatf("bench: flip-mask entries %0d to %0d used before they were written", 4 * (k % 16),
                       4 * (k % 16) + 3));
      return with_crc(plain ^ (m & lane_mask()));
    endfunction

    // a whole flit made by the block on phy_tx; 1 test flit, 2 replay request, 0 anything else
    function int tx_flit(input flit_t y, input longint sof);
      flit_t plain;
      flit_t expect_plain;
      flit_t expect_flip;
      flit_t expected;
      bit every;
      bit flip;
      logic [7:0] s;
      request_t r;
      longint elapsed;
      s = flit_seq(y);
      if (flit_type(y) == 2'b10) begin
        if (y !== replay_request(tag, s))
          fail($sformatf("replay request for %0d malformed (tag %0d expected):%s", s, tag,
                         first_bytes_differing(y, replay_request(tag, s))));
        if (!active && !allow_late_requests && !(requests.size() > 0 && requests[0].after_loss))
          fail($sformatf("replay request for %0d with no run active", s));
        count(N_TX_REPLAY, 1);
        if (requests.size() > 0) begin
          r = requests.pop_front();
          if (8'(s - r.seq_lo) > 8'(8'(retire + 1) - r.seq_lo))
            fail($sformatf("replay request for %0d, expected %0d to %0d", s, r.seq_lo, 8'(retire + 1)));
          if (sof - r.made > request_lag_max)
            request_lag_max = int'(sof - r.made);
          if (sof - r.made > 18)
            fail($sformatf("replay request for %0d sent %0d cycles after beat 3 of the flit that asked for it", s,
                           sof - r.made));
          note($sformatf("replay request for %0d, %0d cycles after the returned flit, %0d test flits between", s,
                         sof - r.made, r.tests_after));
        end else begin
          elapsed = sof - timer_base;
          if (s != 8'(retire + 1))
            fail($sformatf("timer replay request for %0d, retire pointer %0d", s, retire));
          if (elapsed < timer - 8 || elapsed > timer + 40)
            fail($sformatf("timer replay request %0d cycles after the last event, TIMER %0d", elapsed, timer));
          timer_requests++;
          timer_base = sof;
          count(N_TIMER_EXPIRED, 1);
          request_out = 1;
          if (timer_requests > retry)
            fail($sformatf("%0d timer replay requests without an advance, RETRY %0d", timer_requests, retry));
          if (timer_requests >= retry)
            loss_expected = 1;
          note($sformatf("timer replay request for %0d after %0d cycles", s, elapsed));
        end
        return 2;
      end
      if (flit_type(y) != 2'b01) begin
        fail($sformatf("flit of type %0d on phy_tx", flit_type(y)));
        return 0;
      end
      if (!active) begin
        fail($sformatf("test flit %0d on phy_tx with no run active", s));
        return 1;
      end
      if (stopping && sof > stop_cycle)
        fail($sformatf("test flit %0d started %0d cycles after the stop took effect", s, sof - stop_cycle));
      if (flit_count > 0 && sent >= flit_count)
        fail($sformatf("test flit %0d beyond FLIT_COUNT %0d", s, flit_count));
      expect_plain = next_flit(plain, every);
      expect_flip = expect_plain;
      if (every || flip_once_pending > 0)
        expect_flip = flipped(plain, flips);
      flip = every;
      if (every && flip_once_pending > 0)
        flip_once_pending = 0;
      if (!every && flip_once_pending > 0) begin
        if (y === expect_flip) begin
          flip = 1;
          flip_once_pending = 0;
          note($sformatf("FLIP_ONCE applied to test flit %0d", sent));
        end else if (sof > flip_once_deadline) begin
          fail($sformatf("FLIP_ONCE not applied by test flit %0d", sent));
          flip_once_pending = 0;
        end
      end
      expected = flip ? expect_flip : expect_plain;
      if (y !== expected)
        fail($sformatf("test flit %0d (seq %0d) differs from expected%s%s", sent, s, flip ? " (flipped)" : "",
                       first_bytes_differing(y, expected)));
      if (flip)
        flips++;
      plain_flit[8'(sent)] = plain;
      if (sent - retired == 0)
        timer_base = sof;
      sent++;
      if (sent - retired > most_outstanding)
        most_outstanding = int'(sent - retired);
      if (sent - retired > window)
        fail($sformatf("%0d flits outstanding with WINDOW %0d", sent - retired, window));
      count(N_TX_FLITS, 1);
      for (int i = 0; i < requests.size(); i++)
        requests[i].tests_after++;
      last_test_sof = sof;
      test_sofs.push_back(sof);
      return 1;
    endfunction

    function void ask_replay(input longint beat3);
      request_t r;
      if (!active || request_out)
        return;
      r.seq_lo = 8'(retire + 1);
      r.made = beat3;
      r.due = beat3 + 24;
      r.tests_after = 0;
      r.after_loss = 0;
      requests.push_back(r);
      request_out = 1;
    endfunction

    // kind of a good-CRC flit for a given run tag and outstanding count, without side effects
    function int kind_of(input flit_t x, input logic [5:0] run_tag, input int out_count, input logic [7:0] r);
      if (flit_type(x) != 2'b01)
        return K_DROPPED;
      if (flit_tag(x) != run_tag)
        return K_DROPPED;
      if (int'(8'(flit_seq(x) - r - 1)) < out_count)
        return K_COMPARED;
      return K_WINDOW;
    endfunction

    function void add_log(input int kind, input logic [5:0] log_tag, input logic [7:0] seq, input logic [14:0] mask,
                          output int index);
      log_t e;
      e.kind = kind;
      e.tag = log_tag;
      e.seq = seq;
      e.mask = mask;
      e.cycle = -1;
      index = -1;
      log_total++;
      if (log.size() < 512) begin
        log.push_back(e);
        index = log.size() - 1;
      end else begin
        count(N_LOG_LOST, 1);
      end
    endfunction

    function void add_capture(input flit_t x);
      if (active && capture.size() < 64) begin
        capture.push_back(x);
        capture_seq.push_back(flit_seq(x));
      end
    endfunction

    // a whole flit on phy_rx that goes to the checker; optional when it may instead go to ll_rx
    function void rx_flit(input flit_t x, input longint beat3, input int id, input bit optional, input bit cut);
      record_t rec;
      int kind;
      int old_kind;
      logic [7:0] s;
      logic [14:0] mask;
      int index;
      s = flit_seq(x);
      rec.beat3 = beat3;
      rec.seq = s;
      rec.mask = '0;
      rec.crc_err = 0;
      rec.alt_kind = -1;
      rec.optional = optional;
      rec.id = id;
      rec.log_index = -1;
      rec.ends_run = 0;
      rec.race = 0;
      rec.late_window = 0;
      // a core reset is under way: a record may still come out, and nothing it counts survives
      if (cut) begin
        rec.optional = 1;
        rec.crc_err = !crc_good(x);
        rec.kind = rec.crc_err ? K_COMPARED : kind_of(x, tag, outstanding(), retire);
        if (rec.kind == K_COMPARED && !rec.crc_err)
          rec.mask = slot_mask(x, plain_flit[s]);
        rec.alt_kind = (flit_type(x) == 2'b01) ? K_DROPPED : -1;
        records.push_back(rec);
        return;
      end
      if (!crc_good(x)) begin
        rec.kind = K_COMPARED;
        rec.crc_err = 1;
        if (optional || start_fuzz || beat3 <= fuzz_until)
          fail("bench: a CRC-failing flit arrived while its route was open");
        count(N_RX_FLITS, 1);
        count(N_RX_CRC_ERR, 1);
        add_log(L_CRC, flit_tag(x), s, '0, index);
        rec.log_index = index;
        add_capture(x);
        ask_replay(beat3);
        records.push_back(rec);
        return;
      end
      kind = kind_of(x, tag, outstanding(), retire);
      // flits of the new run are known by their tag; any other may meet either tag in the block
      if ((start_fuzz || beat3 <= fuzz_until) && !(flit_type(x) == 2'b01 && flit_tag(x) == tag && tag != tag_before)) begin
        rec.kind = K_DROPPED;
        rec.alt_kind = (flit_type(x) == 2'b01) ? K_WINDOW : K_DROPPED;
        count(N_RX_FLITS, 0);
        count(N_RX_OUT_WINDOW, 0);
        count(N_RX_OTHER_TAG, 0);
        count(N_RX_OTHER_TYPE, 0);
        records.push_back(rec);
        return;
      end
      if (optional && kind == K_COMPARED)
        fail("bench: a flit of the run arrived while the receive route was changing");
      rec.kind = kind;
      count(N_RX_FLITS, !optional);
      case (kind)
        K_DROPPED: begin
          if (flit_type(x) != 2'b01)
            count(N_RX_OTHER_TYPE, !optional);
          else
            count(N_RX_OTHER_TAG, !optional);
        end
        K_WINDOW: begin
          count(N_RX_OUT_WINDOW, !optional);
          if (!optional) begin
            add_log(L_WINDOW, flit_tag(x), s, '0, index);
            rec.log_index = index;
          end
        end
        default: begin
          mask = slot_mask(x, plain_flit[s]);
          rec.mask = mask;
          if (mask == '0) begin
            count(N_RX_GOOD, 1);
          end else begin
            count(N_RX_MISCOMPARE, 1);
            for (int i = 0; i < 15; i++)
              if (mask[i])
                count(N_SLOT_ERR + i, 1);
            add_log(L_MISCOMPARE, flit_tag(x), s, mask, index);
            rec.log_index = index;
            add_capture(x);
          end
          if (s == 8'(retire + 1)) begin
            // An advance whose record meets the expiry that ends the run may lose to it. The flit is then outside
            // the window (kind 1) and the loss follows, so both orders are kept open until the record shows.
            if (mask == '0 && active && loss_expected && beat3 + 5 >= timer_base + timer - 8 &&
                beat3 + 5 <= timer_base + timer + 8) begin
              rec.race = 1;
              race_retire = retire;
              race_retired = retired;
              race_active = active;
              race_timer_base = timer_base;
              race_timer_requests = timer_requests;
              race_request_out = request_out;
            end
            retire = s;
            retired++;
            request_out = 0;
            timer_requests = 0;
            loss_expected = (retry == 0);
            timer_base = beat3;
            if (retired == sent && ((flit_count > 0 && sent == flit_count) || (stopping && beat3 > stop_cycle + 8))) begin
              active = 0;
              rec.ends_run = 1;
            end
          end else begin
            ask_replay(beat3);
          end
        end
      endcase
      records.push_back(rec);
    endfunction

    // one record on evt_*; returns the flit id it belongs to, or -1
    function int evt(input longint cycle, input logic [7:0] seq, input logic [14:0] mask, input bit crc_err,
                     input int kind);
      record_t r;
      int latency;
      int index;
      records_seen++;
      // a loss record during rst_n still names R + 1 of the run
      if (kind == K_LOSS && !active && loss_cut) begin
        loss_cut = 0;
        if (seq != loss_cut_seq || mask != '0 || crc_err)
          fail($sformatf("loss record in a core reset: seq %0d mask %h crc %0d, expected seq %0d", seq, mask, crc_err,
                         loss_cut_seq));
        if (cycle - timer_base < timer - 8 || cycle - timer_base > timer + 40)
          fail($sformatf("loss record in a core reset %0d cycles after the last timer event, TIMER %0d",
                         cycle - timer_base, timer));
        note($sformatf("loss record for %0d in a core reset", seq));
        loss_cut_records++;
        return -1;
      end
      if (kind == K_LOSS) begin
        // a loss ahead of the record of an advance that met it: the expiry came first
        foreach (records[i])
          if (records[i].race) begin
            take_back(records[i].seq);
            records[i].race = 0;
            records[i].kind = K_WINDOW;
            records[i].late_window = 1;
            records[i].ends_run = 0;
          end
        if (!loss_expected || !active)
          fail($sformatf("loss record for %0d not expected", seq));
        if (seq != 8'(retire + 1) || mask != '0 || crc_err)
          fail($sformatf("loss record seq %0d mask %h crc %0d, expected seq %0d", seq, mask, crc_err, 8'(retire + 1)));
        if (cycle - timer_base < timer - 8 || cycle - timer_base > timer + 40)
          fail($sformatf("loss %0d cycles after the last timer event, TIMER %0d", cycle - timer_base, timer));
        count_lo[N_LOST] = sent - retired;
        count_hi[N_LOST] = sent - retired;
        count(N_TIMER_EXPIRED, 1);
        add_loss_log(8'(retire + 1), cycle);
        ended_loss = 1;
        active = 0;
        loss_expected = 0;
        // a request already on its way to phy_tx when the run ended may still come out within its usual bound
        foreach (requests[i])
          requests[i].after_loss = 1;
        end_cycle = cycle;
        note($sformatf("loss record for %0d, %0d flits lost", seq, sent - retired));
        retire = 8'(sent - 1);
        retired = sent;
        return -1;
      end
      while (records.size() > 0) begin
        r = records[0];
        if (seq == r.seq && mask == r.mask && crc_err == r.crc_err && (kind == r.kind || kind == r.alt_kind ||
            r.race && kind == K_WINDOW)) begin
          void'(records.pop_front());
          if (r.race && kind == K_WINDOW) begin
            take_back(r.seq);
            r.ends_run = 0;
            r.late_window = 1;
          end
          if (r.late_window) begin
            add_log(L_WINDOW, tag, r.seq, '0, index);
            r.log_index = index;
          end
          latency = int'(cycle - r.beat3);
          if (latency > verdict_max)
            verdict_max = latency;
          if (latency > run_verdict_max)
            run_verdict_max = latency;
          if (latency < run_verdict_min)
            run_verdict_min = latency;
          if (latency > 6)
            fail($sformatf("record for %0d came %0d cycles after beat 3", seq, latency));
          if (latency < 1)
            fail($sformatf("record for %0d came %0d cycles after beat 3", seq, latency));
          if (r.log_index >= 0)
            log[r.log_index].cycle = cycle;
          if (r.ends_run)
            end_cycle = cycle;
          record_cycles.push_back(cycle);
          return r.id;
        end
        if (r.optional) begin
          void'(records.pop_front());
          continue;
        end
        fail($sformatf("record seq %0d mask %h crc %0d kind %0d, expected seq %0d mask %h crc %0d kind %0d", seq, mask,
                       crc_err, kind, r.seq, r.mask, r.crc_err, r.kind));
        void'(records.pop_front());
        return -1;
      end
      fail($sformatf("record seq %0d kind %0d with no returned flit", seq, kind));
      return -1;
    endfunction

    // The log is written in the order of the records, so a loss entry goes ahead of entries already made for
    // returned flits whose records are still to come.
    function void add_loss_log(input logic [7:0] seq, input longint cycle);
      log_t e;
      int index;
      int first;
      first = -1;
      foreach (records[i])
        if (records[i].log_index >= 0 && (first < 0 || records[i].log_index < first))
          first = records[i].log_index;
      if (first < 0 || log.size() >= 512) begin
        add_log(L_LOSS, tag, seq, '0, index);
        if (index >= 0)
          log[index].cycle = cycle;
        return;
      end
      e.kind = L_LOSS;
      e.tag = tag;
      e.seq = seq;
      e.mask = '0;
      e.cycle = cycle;
      log.insert(first, e);
      log_total++;
      foreach (records[i])
        if (records[i].log_index >= first)
          records[i].log_index++;
    endfunction

    // the expiry came first: the advance is taken back and the flit counts as outside the window
    function void take_back(input logic [7:0] seq);
      retire = race_retire;
      retired = race_retired;
      active = race_active;
      timer_base = race_timer_base;
      timer_requests = race_timer_requests;
      request_out = race_request_out;
      loss_expected = 1;
      count_lo[N_RX_GOOD]--;
      count_hi[N_RX_GOOD]--;
      count(N_RX_OUT_WINDOW, 1);
      note($sformatf("flit %0d outside the window: the expiry that ends the run came first", seq));
    endfunction

    function void tick(input longint cycle);
      while (records.size() > 0 && records[0].beat3 + 6 < cycle) begin
        if (!records[0].optional)
          fail($sformatf("no record for returned flit %0d within 6 cycles of beat 3", records[0].seq));
        void'(records.pop_front());
      end
      while (requests.size() > 0 && requests[0].due < cycle) begin
        if (!requests[0].after_loss)
          fail($sformatf("no replay request for %0d sent", requests[0].seq_lo));
        void'(requests.pop_front());
      end
    endfunction

    function bit idle();
      return records.size() == 0 && requests.size() == 0;
    endfunction
  endclass

endpackage
