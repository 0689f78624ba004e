// Top-level testbench of cte
`timescale 1ns/1ps
`include "cte_tb_pkg.sv"
`include "cte_tb_far_end.sv"
`include "cte_tb_score.sv"
`include "cte_tb_apb.sv"
`include "cte_tb_apb_master.sv"

module cte_tb;
  import cte_tb_pkg::*;
  import cte_tb_far_end_pkg::*;
  import cte_tb_score_pkg::*;
  import cte_tb_apb_pkg::*;

  // ports
  logic         lclk_hi;
  logic         lclk_lo;
  logic         pclk;
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;
  logic         phy_rate_sel;
  logic [511:0] ll_tx_data;
  logic         ll_tx_valid;
  logic         ll_tx_sof;
  wire          ll_tx_ready;
  wire  [511:0] ll_rx_data;
  wire          ll_rx_valid;
  wire          ll_rx_sof;
  logic         ll_rx_ready;
  wire  [511:0] phy_tx_data;
  wire          phy_tx_valid;
  wire          phy_tx_sof;
  wire  [511:0] phy_rx_data;
  wire          phy_rx_valid;
  wire          phy_rx_sof;
  logic [511:0] phy_rx_data_q;
  logic         phy_rx_valid_q;
  logic         phy_rx_sof_q;
  bit           loop_direct;

  // phy_rx from the far end, or phy_tx wired straight back
  assign phy_rx_data = loop_direct ? phy_tx_data : phy_rx_data_q;
  assign phy_rx_valid = loop_direct ? phy_tx_valid : phy_rx_valid_q;
  assign phy_rx_sof = loop_direct ? phy_tx_sof : phy_rx_sof_q;
  wire  [11:0]  apb_paddr;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          evt_valid;
  wire  [7:0]   evt_seq;
  wire  [14:0]  evt_mask;
  wire          evt_crc_err;
  wire  [1:0]   evt_kind;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  cte dut (
    .ll_tx_data   (ll_tx_data),
    .ll_tx_valid  (ll_tx_valid),
    .ll_tx_sof    (ll_tx_sof),
    .ll_tx_ready  (ll_tx_ready),
    .ll_rx_data   (ll_rx_data),
    .ll_rx_valid  (ll_rx_valid),
    .ll_rx_sof    (ll_rx_sof),
    .ll_rx_ready  (ll_rx_ready),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_sof   (phy_tx_sof),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_sof   (phy_rx_sof),
    .phy_rate_sel (phy_rate_sel),
    .lclk_hi      (lclk_hi),
    .lclk_lo      (lclk_lo),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .evt_valid    (evt_valid),
    .evt_seq      (evt_seq),
    .evt_mask     (evt_mask),
    .evt_crc_err  (evt_crc_err),
    .evt_kind     (evt_kind),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // the APB master follows scan_clk while the block runs on it
  bit pclk_hold;
  bit scan_run;
  bit apb_on_scan;
  wire apb_clk = apb_on_scan ? scan_clk : pclk;

  cte_tb_apb_if u_apb (
    .pclk    (apb_clk),
    .presetn (presetn)
  );

  assign apb_paddr = u_apb.paddr;
  assign apb_psel = u_apb.psel;
  assign apb_penable = u_apb.penable;
  assign apb_pwrite = u_apb.pwrite;
  assign apb_pwdata = u_apb.pwdata;
  assign u_apb.prdata = apb_prdata;
  assign u_apb.pready = apb_pready;
  assign u_apb.pslverr = apb_pslverr;

  cte_tb_far_end far;
  cte_tb_score sb;
  cte_tb_apb_master apb;

  typedef string string_queue_t [$];
  string test_name;
  real hi_period;
  real lo_period;
  real p_period;
  real hi_phase;
  real lo_phase;
  real p_phase;
  bit hi_run;
  bit lo_run;
  bit clocks_ready = 0;
  bit rate_hi;

  // link clocks and pclk; a stopped clock stays low
  initial begin
    lclk_hi = 0;
    wait (clocks_ready);
    #(hi_phase);
    forever begin
      #(hi_period / 2.0);
      lclk_hi = hi_run ? ~lclk_hi : 1'b0;
    end
  end

  initial begin
    lclk_lo = 0;
    wait (clocks_ready);
    #(lo_phase);
    forever begin
      #(lo_period / 2.0);
      lclk_lo = lo_run ? ~lclk_lo : 1'b0;
    end
  end

  initial begin
    pclk = 0;
    wait (clocks_ready);
    #(p_phase);
    forever begin
      #(p_period / 2.0);
      pclk = pclk_hold ? 1'b1 : ~pclk;
    end
  end

  // scan clock, 100 MHz while scan_run is set
  initial begin
    wait (clocks_ready);
    forever begin
      #5;
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  // the selected link clock; rate_hi only changes while the new clock is low
  wire tb_clk = rate_hi ? lclk_hi : lclk_lo;

  localparam int RING = 1024;

  // ll_tx driver
  typedef struct {
    logic [511:0] data;
    bit sof;
    longint cycle;
    bit cut_ok;
  } tx_beat_t;
  tx_beat_t txq [$];
  int tx_left;
  int tx_gap_max;
  int tx_beat;
  flit_t tx_flit;
  longint tx_next;

  // phy_rx driver and the fate of every flit on it
  typedef struct {
    flit_t data;
    longint sof;
    bit from_far;
    bit may_check;
    bit must_check;
    bit may_present;
    bit must_present;
    bit reset_fuzz;
    bit presented;
    bit recorded;
    bit cut_ok;
    bit resolved;
  } rx_info_t;
  rx_info_t rx_info [RING];
  int rx_next_id;
  int rx_resolve_id;
  int rx_left;
  int rx_cur_id;
  int gen_rx_left;
  int gen_rx_gap_max;
  longint gen_rx_next;
  int rx_period;
  longint rx_base;
  bit rx_junk;
  bit rx_random_header;
  longint sof_cycle_of [64];
  int sof_id_of [64];

  // ll_rx_ready driver
  int ready_mode;
  int ready_percent;
  bit ready_hist [RING];

  // ll_rx presentation in progress
  int pres_left;
  int pres_id;

  // phy_tx assembly of flits made by the block
  int asm_beats;
  flit_t asm_flit;
  longint asm_sof;

  // receive route windows, in sof cycles
  longint may_check_from;
  longint may_check_until;
  longint must_check_from;
  longint must_check_until;
  longint open_lo;
  longint open_hi;
  longint reset_fuzz_from;
  longint reset_fuzz_until;
  int tx_ready_rule;
  int after_reset_rule;
  longint last_block_beat;
  longint test_entered;
  longint last_tx_start;
  bit enter_phase_seen [4];
  bit leave_phase_seen [4];

  // resets
  int rst_phase;
  int rst_edges;
  bit rst_prev;
  bit rst_seen_low;
  bit rst_ready_dropped;
  longint reset_end_cycle;
  bit monitor_on;
  bit edge_check_on;
  real last_rise;

  // mission counters as ranges
  longint dd_lo, dd_hi, dl_lo, dl_hi, drop_lo, drop_hi;
  longint llrx_lo, llrx_hi, lltx_lo, lltx_hi;

  // figures
  int pass_max;
  bit meas_on;
  longint meas_tx [$];
  longint meas_rx [$];
  int rate_min;
  string rate_min_where;

  // APB side
  logic [5:0] tag_model;
  int num_gen;

  longint cyc;

  // stream inputs for the next cycle, which the drivers set on the rising edge
  logic [511:0] ll_tx_data_next;
  logic         ll_tx_valid_next;
  logic         ll_tx_sof_next;
  logic         ll_rx_ready_next;
  logic [511:0] phy_rx_data_next;
  logic         phy_rx_valid_next;
  logic         phy_rx_sof_next;

  // per-cycle monitors and drivers
  always @(posedge tb_clk) begin
    cyc = cyc + 1;
    cycle_now = cyc;
    last_rise = $realtime;
    reset_watch();
    if (monitor_on) begin
      tx_monitor();
      ll_rx_monitor();
      evt_monitor();
      sb.tick(cyc);
      rx_resolve();
    end
    drive_tx();
    drive_rx();
    drive_ready();
  end

  // The stream inputs change on the falling edge, half a cycle away from the rising edge on which the block samples
  // them, so the order in which a simulator runs the drivers and the block's flops on one edge cannot matter.
  task automatic apply_stream_inputs();
    ll_tx_data = ll_tx_data_next;
    ll_tx_valid = ll_tx_valid_next;
    ll_tx_sof = ll_tx_sof_next;
    ll_rx_ready = ll_rx_ready_next;
    phy_rx_data_q = phy_rx_data_next;
    phy_rx_valid_q = phy_rx_valid_next;
    phy_rx_sof_q = phy_rx_sof_next;
  endtask

  always @(negedge tb_clk)
    apply_stream_inputs();

  // port outputs may change only at a rising edge of the selected link clock
  always @(phy_tx_valid or ll_rx_valid or ll_tx_ready or evt_valid) begin
    if (edge_check_on && ($realtime - last_rise) > 0.005)
      fail($sformatf("port output changed %0.3f ns after the link clock edge (phy_tx_valid %b ll_rx_valid %b ll_tx_ready %b evt_valid %b)",
                     $realtime - last_rise, phy_tx_valid, ll_rx_valid, ll_tx_ready, evt_valid));
  end

  // reset tracking
  task automatic reset_watch();
    if (!rst_n && rst_prev) begin
      rst_phase = 1;
      rst_edges = 0;
      rst_seen_low = 0;
      rst_ready_dropped = 0;
      reset_cut();
    end
    if (rst_n && !rst_prev && rst_phase == 1) begin
      rst_phase = 2;
      rst_seen_low = 0;
      rst_edges = 0;
    end
    rst_prev = rst_n;

    // once low in a core reset, ready stays low until the core has left it, at least 16 cycles after rst_n rose
    if (rst_phase != 0 && !ll_tx_ready)
      rst_ready_dropped = 1;
    if (monitor_on && rst_ready_dropped && ll_tx_ready && (rst_phase == 1 || rst_phase == 2 && rst_edges < 15))
      fail($sformatf("ll_tx_ready rose in a core reset, %0d cycles after rst_n %s", rst_edges + 1,
                     rst_phase == 1 ? "fell" : "rose"));
    if (rst_phase == 1) begin
      rst_edges++;
      if (rst_edges >= 4 && monitor_on) begin
        if (phy_tx_valid || ll_rx_valid || ll_tx_ready || evt_valid)
          fail($sformatf("outputs not low %0d cycles after rst_n fell (phy_tx_valid %b ll_rx_valid %b ll_tx_ready %b evt_valid %b)",
                         rst_edges, phy_tx_valid, ll_rx_valid, ll_tx_ready, evt_valid));
      end
      if (!ll_tx_ready)
        rst_seen_low = 1;
    end else if (rst_phase == 2) begin
      // the core leaves reset no earlier than 16 cycles after rst_n rises, so ready is judged from then on
      rst_edges++;
      if (!ll_tx_ready && rst_edges >= 16)
        rst_seen_low = 1;
      if (ll_tx_ready && rst_seen_low) begin
        rst_phase = 0;
        reset_end();
      end else if (monitor_on && (phy_tx_valid || ll_rx_valid || evt_valid)) begin
        fail($sformatf("outputs not low in core reset (phy_tx_valid %b ll_rx_valid %b evt_valid %b)", phy_tx_valid,
                       ll_rx_valid, evt_valid));
      end
    end
  endtask

  // rst_n fell: whatever is in flight may be cut
  task automatic reset_cut();
    for (int i = 0; i < txq.size(); i++)
      txq[i].cut_ok = 1;
    if (pres_left > 0)
      rx_info[pres_id % RING].cut_ok = 1;
    for (int id = rx_resolve_id; id < rx_next_id; id++) begin
      rx_info[id % RING].cut_ok = 1;
      rx_info[id % RING].reset_fuzz = 1;
      rx_info[id % RING].must_present = 0;
    end
    reset_fuzz_from = cyc - 8;
    reset_fuzz_until = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < sb.records.size(); i++)
      sb.records[i].optional = 1;
    sb.requests.delete();
    sb.cut();
    sb.start_fuzz = 0;
    asm_beats = 0;
    may_check_until = cyc;
    must_check_until = cyc;
    must_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_ready_rule = 0;
  endtask

  task automatic reset_end();
    reset_end_cycle = cyc;
    reset_fuzz_until = cyc + 3;
    open_lo = cyc - 8 + 256;
    open_hi = cyc + 3 + 256;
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
    for (int id = rx_resolve_id; id < rx_next_id; id++)
      rx_info[id % RING].reset_fuzz = 1;
    sb.reset_registers();
    tx_ready_rule = after_reset_rule;
    monitor_on = 1;
    edge_check_on = 1;
    note("core out of reset");
  endtask

  // ll_tx: acceptance, then phy_tx: mission beats at latency 3, else flits made by the block
  task automatic tx_monitor();
    tx_beat_t e;
    bit matched;
    int latency;
    if (ll_tx_valid && ll_tx_ready && ll_tx_sof)
      last_tx_start = cyc;
    if (ll_tx_valid && ll_tx_ready) begin
      e.data = ll_tx_data;
      e.sof = ll_tx_sof;
      e.cycle = cyc;
      e.cut_ok = (rst_phase != 0);
      txq.push_back(e);
    end
    if (tx_ready_rule == 1 && rst_phase == 0 && !ll_tx_ready)
      fail("ll_tx_ready low in mission mode");
    if (tx_ready_rule == 2 && rst_phase == 0 && ll_tx_ready)
      fail("ll_tx_ready high in test mode");
    matched = 0;
    if (phy_tx_valid && txq.size() > 0 && phy_tx_data === txq[0].data && phy_tx_sof === txq[0].sof) begin
      latency = int'(cyc - txq[0].cycle);
      if (latency > pass_max)
        pass_max = latency;
      if (latency != 3)
        fail($sformatf("ll_tx beat on phy_tx after %0d cycles", latency));
      if (txq[0].sof && meas_on)
        meas_tx.push_back(cyc);
      if (txq[0].sof) begin
        if (txq[0].cut_ok)
          lltx_hi++;
        else begin
          lltx_lo++;
          lltx_hi++;
        end
      end
      void'(txq.pop_front());
      matched = 1;
      if (asm_beats != 0) begin
        fail("mission beat inside a flit made by the block on phy_tx");
        asm_beats = 0;
      end
    end
    while (txq.size() > 0 && txq[0].cycle + 8 < cyc) begin
      if (!txq[0].cut_ok)
        fail($sformatf("ll_tx beat accepted in cycle %0d never reached phy_tx", txq[0].cycle));
      else if (txq[0].sof)
        lltx_hi++;
      void'(txq.pop_front());
    end
    if (phy_tx_valid && !matched)
      block_beat();
    else if (!phy_tx_valid && asm_beats != 0) begin
      if (rst_phase == 0)
        fail($sformatf("flit on phy_tx cut after %0d beats", asm_beats));
      asm_beats = 0;
    end
  endtask

  task automatic block_beat();
    int kind;
    last_block_beat = cyc;
    if (phy_tx_sof) begin
      if (asm_beats != 0 && rst_phase == 0)
        fail($sformatf("flit on phy_tx cut after %0d beats by a new sof", asm_beats));
      asm_flit[511:0] = phy_tx_data;
      asm_beats = 1;
      asm_sof = cyc;
      return;
    end
    if (asm_beats == 0) begin
      if (rst_phase == 0)
        fail("beat without sof on phy_tx outside a flit");
      return;
    end
    asm_flit[512*asm_beats +: 512] = phy_tx_data;
    asm_beats++;
    if (asm_beats == 4) begin
      asm_beats = 0;
      kind = sb.tx_flit(asm_flit, asm_sof);
      if (kind == 1 && meas_on)
        meas_tx.push_back(asm_sof);
      if (loop_direct) begin
        start_rx_flit(asm_flit, 1, asm_sof);
        rx_info[rx_cur_id % RING].may_check = 1;
        rx_info[rx_cur_id % RING].must_check = 1;
        rx_info[rx_cur_id % RING].may_present = 0;
        rx_info[rx_cur_id % RING].must_present = 0;
        sb.rx_flit(asm_flit, cyc, rx_cur_id, 0, 0);
      end else if (kind != 0) begin
        far.take(asm_flit, asm_sof, cyc);
      end
    end
  endtask

  // ll_rx: a flit is presented whole, three cycles after phy_rx, when allowed
  task automatic ll_rx_monitor();
    int id0;
    bit perm;
    rx_info_t f;
    id0 = -1;
    if (sof_cycle_of[(cyc - 3) % 64] == cyc - 3)
      id0 = sof_id_of[(cyc - 3) % 64];
    if (pres_left > 0) begin
      f = rx_info[pres_id % RING];
      if (ll_rx_valid && !ll_rx_sof && ll_rx_data === f.data[512*(4-pres_left) +: 512]) begin
        pres_left--;
        return;
      end
      if (!f.cut_ok)
        fail($sformatf("flit on ll_rx cut after %0d beats", 4 - pres_left));
      pres_left = 0;
      if (!ll_rx_valid)
        return;
    end
    if (id0 >= 0) begin
      f = rx_info[id0 % RING];
      perm = ready_hist[(cyc - 2) % RING];
      if (ll_rx_valid && ll_rx_sof) begin
        if (!f.may_present)
          fail($sformatf("flit from phy_rx cycle %0d presented on ll_rx while the receive side should be closed or testing",
                         f.sof));
        else if (!perm)
          fail("flit presented on ll_rx although ll_rx_ready was low two cycles before");
        if (ll_rx_data !== f.data[511:0])
          fail("ll_rx beat 0 differs from phy_rx");
        rx_info[id0 % RING].presented = 1;
        pres_id = id0;
        pres_left = 3;
        if (pass_max < 3)
          pass_max = 3;
        if (meas_on)
          meas_rx.push_back(cyc);
        return;
      end
      if (f.must_present && perm)
        fail($sformatf("flit from phy_rx cycle %0d not presented on ll_rx", f.sof));
    end
    if (ll_rx_valid)
      fail($sformatf("beat on ll_rx (sof %b) with no flit on phy_rx three cycles before", ll_rx_sof));
  endtask

  task automatic evt_monitor();
    int id;
    if (!evt_valid) begin
      if (evt_seq !== 0 || evt_mask !== 0 || evt_crc_err !== 0 || evt_kind !== 0)
        fail($sformatf("evt outputs not zero without a record: seq %0d mask %h crc %b kind %0d", evt_seq, evt_mask,
                       evt_crc_err, evt_kind));
      return;
    end
    id = sb.evt(cyc, evt_seq, evt_mask, evt_crc_err, int'(evt_kind));
    if (id >= 0 && id >= rx_next_id - RING) begin
      rx_info[id % RING].recorded = 1;
      if (rx_info[id % RING].presented)
        fail("flit both presented on ll_rx and given a verdict");
    end
    if (meas_on)
      meas_rx.push_back(cyc);
  endtask

  // counts of dropped flits, once a flit can no longer be presented or recorded
  task automatic rx_resolve();
    rx_info_t f;
    bit perm;
    while (rx_resolve_id < rx_next_id && rx_info[rx_resolve_id % RING].sof + 12 <= cyc) begin
      f = rx_info[rx_resolve_id % RING];
      perm = ready_hist[(f.sof + 1) % RING];
      if (f.presented) begin
        llrx_hi++;
        if (!f.reset_fuzz)
          llrx_lo++;
      end else if (!f.recorded) begin
        if (f.must_check) begin
          // the scoreboard reports the missing record
        end else if (f.reset_fuzz) begin
          dd_hi++;
          dl_hi++;
          drop_hi++;
        end else if (f.sof < open_lo && !f.may_check) begin
          dd_lo++;
          dd_hi++;
          drop_lo++;
          drop_hi++;
        end else if (f.sof < open_lo) begin
          dd_hi++;
          drop_hi++;
        end else if (f.sof >= open_hi && !f.may_check) begin
          if (perm)
            fail($sformatf("flit from phy_rx cycle %0d neither presented nor recorded", f.sof));
          dl_lo++;
          dl_hi++;
          drop_lo++;
          drop_hi++;
        end else begin
          dd_hi++;
          if (!perm)
            dl_hi++;
          drop_hi++;
          if (!f.may_check)
            drop_lo++;
        end
      end
      rx_info[rx_resolve_id % RING].resolved = 1;
      rx_resolve_id++;
    end
  endtask

  function automatic flit_t random_flit();
    flit_t f;
    for (int i = 0; i < 64; i++)
      f[32*i +: 32] = $urandom;
    return f;
  endfunction

  task automatic drive_tx();
    if (tx_beat > 0) begin
      if (ll_tx_valid && ll_tx_ready) begin
        if (tx_beat == 4) begin
          tx_beat = 0;
        end else begin
          ll_tx_data_next = tx_flit[512*tx_beat +: 512];
          ll_tx_sof_next = 0;
          ll_tx_valid_next = 1;
          tx_beat++;
          return;
        end
      end else if (tx_beat > 1) begin
        // ready fell inside a flit: only a core reset may do that
        if (rst_phase == 0)
          fail($sformatf("ll_tx_ready fell inside a flit after beat %0d", tx_beat - 2));
        tx_beat = 0;
      end else begin
        return;
      end
    end
    if (tx_beat == 0) begin
      if (tx_left > 0 && cyc + 1 >= tx_next) begin
        tx_flit = random_flit();
        ll_tx_data_next = tx_flit[511:0];
        ll_tx_sof_next = 1;
        ll_tx_valid_next = 1;
        tx_beat = 1;
        tx_left--;
        tx_next = cyc + 4 + ((tx_gap_max > 0) ? ($urandom % (tx_gap_max + 1)) : 0);
          end else begin
        ll_tx_valid_next = 0;
        ll_tx_sof_next = 0;
        ll_tx_data_next = random_flit()[511:0];
      end
    end
  endtask

  // classify a flit starting on phy_rx in cycle m
  task automatic start_rx_flit(input flit_t x, input bit from_far, input longint m);
    rx_info_t f;
    bit own;
    f.data = x;
    f.sof = m;
    f.from_far = from_far;
    f.reset_fuzz = (rst_phase != 0) || (m >= reset_fuzz_from && m < reset_fuzz_until);
    // a flit that the block sent in the running test comes back to a receive side that is testing
    own = from_far && sb.active && sb.sent > 0 && flit_type(x) == 2'b01 && flit_tag(x) == sb.tag;
    f.must_check = !f.reset_fuzz && (own || (m >= must_check_from && (m < must_check_until || (from_far && sb.active))));
    f.may_check = f.must_check || (!f.reset_fuzz && m >= may_check_from && m < may_check_until);
    f.may_present = !f.must_check && m >= open_lo;
    f.must_present = !f.may_check && !f.reset_fuzz && m >= open_hi;
    f.presented = 0;
    f.recorded = 0;
    f.cut_ok = f.reset_fuzz;
    f.resolved = 0;
    rx_cur_id = rx_next_id;
    rx_info[rx_next_id % RING] = f;
    sof_cycle_of[m % 64] = m;
    sof_id_of[m % 64] = rx_next_id;
    rx_next_id++;
    if (rx_next_id - rx_resolve_id >= RING)
      fail("bench: receive ring overflow");
  endtask

  task automatic drive_rx();
    flit_t x;
    bit got;
    bit from_far;
    rx_info_t f;
    int b;
    if (rx_left > 0) begin
      b = 4 - rx_left;
      f = rx_info[rx_cur_id % RING];
      phy_rx_data_next = f.data[512*b +: 512];
      phy_rx_valid_next = 1;
      phy_rx_sof_next = 0;
      rx_left--;
      if (b == 3 && (f.may_check || (f.reset_fuzz && f.from_far)))
        sb.rx_flit(f.data, cyc + 1, rx_cur_id, !f.must_check, f.reset_fuzz);
      return;
    end
    got = 0;
    from_far = 0;
    if (monitor_on && far.pop(cyc + 1, x)) begin
      got = 1;
      from_far = 1;
    end else if (gen_rx_left > 0 && cyc + 1 >= gen_rx_next && (rx_period == 0 || ((cyc + 1 - rx_base) % rx_period) == 0)) begin
      x = random_flit();
      // a mission flit that reaches the checker must be dropped as another type, so its CRC is good
      if (!rx_random_header) begin
        x[15:14] = 2'b00;
        x = with_crc(x);
      end
      got = 1;
      gen_rx_left--;
      gen_rx_next = cyc + 5 + ((gen_rx_gap_max > 0) ? ($urandom % (gen_rx_gap_max + 1)) : 0);
    end
    if (got) begin
      start_rx_flit(x, from_far, cyc + 1);
      phy_rx_data_next = x[511:0];
      phy_rx_valid_next = 1;
      phy_rx_sof_next = 1;
      rx_left = 3;
    end else begin
      phy_rx_valid_next = rx_junk && ($urandom % 2 == 0);
      phy_rx_sof_next = 0;
      phy_rx_data_next = random_flit()[511:0];
    end
  endtask

  // ready for cycle cyc+1
  task automatic drive_ready();
    bit value;
    longint c;
    int j;
    int o;
    int pattern;
    c = cyc + 1;
    case (ready_mode)
      0: value = 1;
      1: value = ($urandom % 100) < ready_percent;
      2: begin
        // one pattern per scheduled flit, around its sof at rx_base + rx_period * j
        j = int'((c - rx_base + 6) / rx_period);
        o = int'(c - (rx_base + rx_period * j));
        pattern = j % 28;
        if (pattern == 0)
          value = 1;
        else if (pattern == 1)
          value = 0;
        else if (pattern < 11)
          value = (o != pattern - 6);
        else if (pattern < 20)
          value = (o == pattern - 15);
        else
          value = (o <= pattern - 23);
      end
      default: value = 0;
    endcase
    ready_hist[c % RING] = value;
    ll_rx_ready_next = value;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge tb_clk);
  endtask

  // traffic stopped and every flit accounted for
  task automatic wait_quiet(input int limit_cycles);
    longint deadline;
    deadline = cyc + limit_cycles;
    while (tx_left > 0 || tx_beat != 0 || gen_rx_left > 0 || rx_left > 0 || far.pending() > 0 || txq.size() > 0 ||
           rx_resolve_id < rx_next_id || !sb.idle() || asm_beats != 0 || pres_left > 0) begin
      @(posedge tb_clk);
      if (cyc > deadline) begin
        fail($sformatf("traffic not quiet after %0d cycles (tx_left %0d rx_left %0d far %0d txq %0d unresolved %0d)",
                       limit_cycles, tx_left, gen_rx_left, far.pending(), txq.size(), rx_next_id - rx_resolve_id));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic mission_traffic(input int tx_flits, input int rx_flits, input int gap);
    tx_gap_max = gap;
    gen_rx_gap_max = gap;
    tx_left = tx_flits;
    gen_rx_left = rx_flits;
    gen_rx_next = cyc + 2;
    wait_quiet(20 * (tx_flits + rx_flits) * (gap + 4) + 200);
  endtask

  function automatic void check_range(input string what, input longint value, input longint lo, input longint hi);
    if (value < lo || value > hi)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, lo, hi));
  endfunction

  task automatic check_mission_counters();
    logic [31:0] lldrop;
    logic [31:0] ddrop;
    logic [31:0] q;
    apb.rd(A_LL_RX_DROP, lldrop);
    apb.rd(A_DRAIN_DROP, ddrop);
    check_range("LL_RX_DROP", lldrop, dl_lo, dl_hi);
    check_range("DRAIN_DROP", ddrop, dd_lo, dd_hi);
    check_range("LL_RX_DROP + DRAIN_DROP", lldrop + ddrop, drop_lo, drop_hi);
    apb.rd(A_LL_TX_FLITS, q);
    check_range("LL_TX_FLITS", q, lltx_lo, lltx_hi);
    note($sformatf("LL_RX_DROP %0d, DRAIN_DROP %0d, LL_TX_FLITS %0d", lldrop, ddrop, q));
    apb.rd(A_LL_RX_FLITS, q);
    check_range("LL_RX_FLITS", q, llrx_lo, llrx_hi);
    note($sformatf("LL_RX_FLITS %0d", q));
  endtask

  // mode changes
  task automatic enter_test();
    if (may_check_until < cyc || may_check_from > cyc) begin
      may_check_from = cyc;
      may_check_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    tx_ready_rule = 0;
    apb.wr(A_CTRL, C_TEST);
    // beat phase of the ll_tx stream in which the write started, while flits flow back to back
    if (tx_left > 0 && cyc - last_tx_start < 40) begin
      enter_phase_seen[((u_apb.start_cycle - last_tx_start) % 4 + 4) % 4] = 1;
      note($sformatf("test mode written in beat phase %0d of the ll_tx stream", ((u_apb.start_cycle - last_tx_start) % 4 + 4) % 4));
    end
    test_entered = cyc;
    must_check_from = cyc + 4;
    must_check_until = 64'h7FFF_FFFF_FFFF_FFFF;
    apb.wait_status(S_TX_TEST, 1, 400, "entering test mode");
    apb.wait_status(S_RX_TEST, 1, 400, "entering test mode");
    wait_cycles(4);
    if (tx_beat <= 1)
      tx_ready_rule = 2;
  endtask

  task automatic leave_test();
    longint written;
    longint drain_lo;
    longint drain_hi;
    written = cyc;
    must_check_until = cyc;
    tx_ready_rule = 0;
    apb.wr(A_CTRL, 32'h0);
    if (sb.active && cyc - sb.last_test_sof < 40) begin
      leave_phase_seen[((u_apb.start_cycle - sb.last_test_sof) % 4 + 4) % 4] = 1;
      note($sformatf("mission mode written in beat phase %0d of the test flits", ((u_apb.start_cycle - sb.last_test_sof) % 4 + 4) % 4));
    end
    if (sb.active)
      sb.stop(cyc + 6);
    if (sb.active || sb.sent > 0)
      apb.wait_status(S_DONE, 1, 4000, "run end after leaving test mode");
    apb.wait_status(S_TX_TEST, 0, 4000, "leaving test mode");
    apb.wait_status(S_RX_TEST, 0, 4000, "leaving test mode");
    sb.end_run();
    // the drain counter restarts on every test beat on phy_tx, at the end of a run and on entering test mode
    drain_lo = test_entered;
    drain_hi = test_entered;
    if (last_block_beat > drain_lo) begin
      drain_lo = last_block_beat;
      drain_hi = last_block_beat;
    end
    if (sb.end_cycle >= 0 && sb.end_cycle - 4 > drain_lo)
      drain_lo = sb.end_cycle - 4;
    if (sb.end_cycle >= 0 && sb.end_cycle + 4 > drain_hi)
      drain_hi = sb.end_cycle + 4;
    open_lo = drain_lo + sb.drain - 2;
    if (open_lo < written)
      open_lo = written;
    open_hi = drain_hi + sb.drain + 4;
    if (open_hi < cyc + 8)
      open_hi = cyc + 8;
    may_check_until = cyc + 8;
    tx_ready_rule = 0;
    wait_cycles(8);
    if (tx_beat <= 1 && rst_phase == 0 && ll_tx_ready === 1'b1)
      tx_ready_rule = 1;
  endtask

  // a run: FLIT_COUNT is set, the start write is mirrored before it is sent
  task automatic start_run(input int flits);
    logic [31:0] q;
    apb.cfg(A_FLIT_COUNT, flits);
    tag_model = tag_model + 1;
    sb.start(tag_model, cyc);
    apb.wr(A_CTRL, C_TEST | C_START);
    if (sb.start_fuzz) begin
      sb.start_fuzz = 0;
      sb.fuzz_until = cyc + 4;
    end
    apb.rd(A_TAG, q);
    if (q[5:0] !== tag_model)
      fail($sformatf("TAG reads %0d after a start, expected %0d", q[5:0], tag_model));
  endtask

  task automatic wait_done(input int limit_cycles);
    logic [31:0] q;
    longint deadline;
    deadline = cyc + limit_cycles;
    forever begin
      apb.rd(A_STATUS, q);
      if (q[S_DONE] && !q[S_RUNNING])
        break;
      if (cyc > deadline) begin
        fail($sformatf("run not done after %0d cycles, STATUS %08h", limit_cycles, q));
        break;
      end
    end
    if (q[S_LOSS] !== sb.ended_loss)
      fail($sformatf("STATUS.LOSS %0d, expected %0d", q[S_LOSS], sb.ended_loss));
    wait_quiet(2000);
    sb.end_run();
  endtask

  task automatic run_and_check(input int flits, input int limit_cycles);
    start_run(flits);
    wait_done(limit_cycles);
    apb.check_test_counters();
  endtask

  function automatic int burst_rate(ref longint q [$]);
    if (q.size() < 8)
      return -1;
    return int'((1000 * longint'(q.size())) / (q[q.size()-1] - q[0] + 4));
  endfunction

  task automatic measure_begin();
    meas_tx.delete();
    meas_rx.delete();
    meas_on = 1;
  endtask

  task automatic measure_end(input string what);
    int tx_rate;
    int rx_rate;
    meas_on = 0;
    tx_rate = burst_rate(meas_tx);
    rx_rate = burst_rate(meas_rx);
    note($sformatf("%s: %0d flits per 1000 cycles transmitted (%0d flits), %0d received (%0d flits)", what, tx_rate,
                   meas_tx.size(), rx_rate, meas_rx.size()));
    if (tx_rate < 0 || rx_rate < 0)
      fail($sformatf("%s: too few flits to measure", what));
    if (tx_rate >= 0 && tx_rate < rate_min) begin
      rate_min = tx_rate;
      rate_min_where = {what, " transmit"};
    end
    if (rx_rate >= 0 && rx_rate < rate_min) begin
      rate_min = rx_rate;
      rate_min_where = {what, " receive"};
    end
  endtask

  // rate change while every stream is idle
  task automatic switch_rate(input bit to_hi);
    wait_quiet(2000);
    wait_cycles(6);
    #($urandom % 1000 * 0.001);
    phy_rate_sel = to_hi;
    #40;
    if (to_hi)
      @(negedge lclk_hi);
    else
      @(negedge lclk_lo);
    rate_hi = to_hi;
    wait_cycles(24);
    note($sformatf("rate select now %0d", to_hi));
  endtask

  // resets
  task automatic pulse_rst_n(input real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  // the APB side learns that the core has left reset up to three pclk cycles later
  task automatic wait_core_out(input int limit_cycles);
    longint deadline;
    deadline = cyc + limit_cycles;
    while (rst_phase != 0) begin
      @(posedge tb_clk);
      if (cyc > deadline) begin
        fail("core did not leave reset (ll_tx_ready stayed low)");
        return;
      end
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic power_up(input bit select_hi);
    phy_rate_sel = select_hi;
    rate_hi = select_hi;
    rst_n = 0;
    presetn = 0;
    tag_model = 0;
    #(45 + ($urandom % 20));
    presetn = 1;
    #($urandom % 5000 * 0.001);
    rst_n = 1;
    wait_core_out(400);
    id_check();
  endtask

  task automatic id_check();
    logic [31:0] q;
    apb.rd(A_ID, q);
    if (q[31:8] !== 24'h435445 || q[7:4] !== 4'h1)
      fail($sformatf("ID reads %08h", q));
    num_gen = int'(q[3:0]);
    if (num_gen < 2 || num_gen > 6)
      fail($sformatf("NUM_GEN %0d outside 2 to 6", num_gen));
    if (num_gen < 1)
      num_gen = 2;
    if (num_gen > 8)
      num_gen = 8;
    sb.num_gen = num_gen;
  endtask

  // known-answer vectors of the reference model, against the rules here
  task automatic kat_case(input string file, input int flits, input int case_id);
    beat_t vectors [0:63];
    flit_t expected;
    flit_t got;
    flit_t plain;
    bit every;
    cte_tb_score k;
    int values [15];
    beat_t entry;
    for (int i = 0; i < 64; i++)
      vectors[i] = 'x;
    $readmemh(file, vectors);
    k = new();
    case (case_id)
      0, 1: begin
        k.num_gen = 2;
        k.gen_mode[0] = 0;
        k.gen_seed[0] = 31'h1;
        k.gen_mode[1] = 1;
        for (int s = 0; s < 15; s++)
          k.slot_map[s] = s % 2;
        if (case_id == 1) begin
          k.flip_every = 3;
          k.fill_flipmask(1, 0);
        end
        k.start(6'd1, 0);
      end
      2: begin
        k.num_gen = 2;
        k.gen_mode[0] = 2;
        k.gen_mode[1] = 3;
        k.set_table_len(3);
        k.fill_pattern(8'h40, 1);
        for (int s = 0; s < 15; s++)
          k.slot_map[s] = (s == 14) ? 7 : s % 2;
        k.start(6'd2, 0);
      end
      4: begin
        k.num_gen = 4;
        k.gen_mode[0] = 0;
        k.gen_seed[0] = 31'h7fffffff;
        k.gen_mode[1] = 1;
        k.gen_mode[2] = 2;
        k.gen_mode[3] = 0;
        k.gen_seed[3] = 31'h2545f491;
        k.set_table_len(3);
        k.fill_pattern(8'h40, 1);
        for (int s = 0; s < 15; s++)
          k.slot_map[s] = s % 8;
        k.flip_every = 5;
        k.fill_flipmask(1, 3);
        k.start(6'h3f, 0);
      end
      default: ;
    endcase
    if (case_id == 3) begin
      got = {vectors[3], vectors[2], vectors[1], vectors[0]};
      if (got !== replay_request(6'd1, 8'd5))
        fail($sformatf("%s: replay request differs from the rules here:%s", file,
                       first_bytes_differing(got, replay_request(6'd1, 8'd5))));
      return;
    end
    for (int f = 0; f < flits; f++) begin
      got = {vectors[4*f+3], vectors[4*f+2], vectors[4*f+1], vectors[4*f]};
      expected = k.next_flit(plain, every);
      if (case_id == 4 && (f == 1 || f == 4))
        every = 1;
      if (every) begin
        expected = k.flipped(plain, k.flips);
        k.flips++;
      end
      k.sent++;
      if (got !== expected)
        fail($sformatf("%s flit %0d differs from the rules here:%s", file, f, first_bytes_differing(got, expected)));
      if (!crc_good(got))
        fail($sformatf("%s flit %0d fails the CRC here", file, f));
    end
  endtask

  task automatic kat_check();
    flit_t f;
    f = random_flit();
    if (crc64(f) !== crc64_serial(f))
      fail("bench: table CRC differs from the serial CRC");
    kat_case("tests/cases/kat_a_prbs_walk.hex", 8, 0);
    kat_case("tests/cases/kat_b_flip_every3.hex", 8, 1);
    kat_case("tests/cases/kat_c_table3.hex", 8, 2);
    kat_case("tests/cases/kat_d_replay_request.hex", 1, 3);
    kat_case("tests/cases/kat_e_mixed.hex", 8, 4);
    note("known-answer vectors of the reference model agree");
  endtask

  `include "cte_tb_tests.sv"

  // start, run the named test, finish
  initial begin
    real period;
    int seed;
    cyc = 0;
    far = new();
    sb = new();
    apb = new(u_apb, sb);
    crc_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    hi_period = period;
    lo_period = 2.0;
    p_period = 10.0;
    if (test_name == "modes")
      p_period = 10.25;
    hi_phase = ($urandom % 1000) * 0.001;
    lo_phase = ($urandom % 2000) * 0.001;
    p_phase = ($urandom % 10000) * 0.001;
    hi_run = 1;
    lo_run = 1;
    clocks_ready = 1;
    rate_hi = 1;
    phy_rate_sel = 1;
    rst_n = 0;
    presetn = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ll_tx_data_next = '0;
    ll_tx_valid_next = 0;
    ll_tx_sof_next = 0;
    ll_rx_ready_next = 1;
    phy_rx_data_next = '0;
    phy_rx_valid_next = 0;
    phy_rx_sof_next = 0;
    apply_stream_inputs();
    loop_direct = 0;
    txq.delete();
    tx_left = 0;
    tx_gap_max = 0;
    tx_beat = 0;
    tx_flit = '0;
    tx_next = 0;
    rx_next_id = 0;
    rx_resolve_id = 0;
    rx_left = 0;
    rx_cur_id = 0;
    gen_rx_left = 0;
    gen_rx_gap_max = 0;
    gen_rx_next = 0;
    rx_period = 0;
    rx_base = 0;
    rx_junk = 0;
    rx_random_header = 0;
    for (int i = 0; i < 64; i++) begin
      sof_cycle_of[i] = -1;
      sof_id_of[i] = -1;
    end
    ready_mode = 0;
    ready_percent = 50;
    for (int i = 0; i < RING; i++)
      ready_hist[i] = 1;
    pres_left = 0;
    pres_id = 0;
    asm_beats = 0;
    asm_flit = '0;
    asm_sof = 0;
    may_check_from = 0;
    may_check_until = 0;
    must_check_from = 0;
    must_check_until = 0;
    open_lo = 64'h7FFF_FFFF_FFFF_FFFF;
    open_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_fuzz_from = 0;
    reset_fuzz_until = 64'h7FFF_FFFF_FFFF_FFFF;
    sb.drain = 256;
    tx_ready_rule = 0;
    after_reset_rule = 1;
    last_block_beat = -100000;
    test_entered = -100000;
    last_tx_start = -100000;
    for (int i = 0; i < 4; i++) begin
      enter_phase_seen[i] = 0;
      leave_phase_seen[i] = 0;
    end
    rst_phase = 1;
    rst_edges = 0;
    rst_prev = 0;
    rst_seen_low = 0;
    rst_ready_dropped = 0;
    reset_end_cycle = 0;
    monitor_on = 0;
    edge_check_on = 0;
    last_rise = 0;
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
    pass_max = 0;
    meas_on = 0;
    rate_min = 1000000;
    rate_min_where = "";
    tag_model = 0;
    num_gen = 2;
    run_test(test_name);
    finish_bench();
  end

  // watchdog
  initial begin
    longint limit_ns;
    string name;
    string names [$];
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    names = split_names(name);
    limit_ns = 0;
    foreach (names[i])
      limit_ns += test_limit_ns(names[i]);
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s not finished after %0d ns", name, limit_ns));
    finish_bench();
  end

  always @(posedge tb_clk) begin
    if (errors > 60) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  end

  task automatic finish_bench();
    if (test_name == "workload") begin
      $display("FIGURE flits_per_kcycle %0d", rate_min);
      $display("FIGURE passthrough_cycles %0d", pass_max);
      $display("FIGURE verdict_cycles %0d", sb.verdict_max);
    end
    note($sformatf("test %s: %0d cycles, %0d APB accesses (longest wait %0d pclk cycles), longest verdict %0d, pass-through %0d",
                   test_name, cyc, u_apb.accesses, u_apb.max_waits, sb.verdict_max, pass_max));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
