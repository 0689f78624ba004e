// Variolite-CTE, flit-mode loopback and compliance traffic engine. In mission mode both streams pass through three
// register stages. In test mode the builder sends generated test flits to the PHY and the checker compares every
// returned flit with the history of what was sent. The core runs on the switched link clock, the register port on
// pclk; scan chains are inserted after synthesis.
module cte #(
    parameter NUM_GEN = 2
) (
    input [511:0] ll_tx_data,
    input ll_tx_valid,
    input ll_tx_sof,
    output ll_tx_ready,
    output [511:0] ll_rx_data,
    output ll_rx_valid,
    output ll_rx_sof,
    input ll_rx_ready,
    output [511:0] phy_tx_data,
    output phy_tx_valid,
    output phy_tx_sof,
    input [511:0] phy_rx_data,
    input phy_rx_valid,
    input phy_rx_sof,
    input phy_rate_sel,
    input lclk_hi,
    input lclk_lo,
    input rst_n,
    input pclk,
    input presetn,
    input [11:0] apb_paddr,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output evt_valid,
    output [7:0] evt_seq,
    output [14:0] evt_mask,
    output evt_crc_err,
    output [1:0] evt_kind,
    input scan_clk,
    input test_mode,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    wire core_clk;
    wire apb_clk;
    wire core_rst_n;
    wire core_rst;
    wire port_rst;

    reg pass_rst;
    reg [1:0] port_rst_stage;
    wire link_rst;

    // Register interface
    wire request;
    wire [9:0] request_addr;
    wire request_write;
    wire [31:0] request_wdata;
    wire [5:0] request_tag;
    wire acknowledge;
    wire [31:0] response_rdata;
    wire response_error;
    wire response_started;

    // Control and configuration
    wire test_request;
    wire start;
    wire stop;
    wire flip_once;
    wire clear;
    wire [31:0] flit_count;
    wire [7:0] window;
    wire [15:0] timer;
    wire [3:0] retry;
    wire [15:0] drain;
    wire [15:0] flip_every;
    wire [6:0] table_len;
    wire [44:0] slot_map;
    wire [2 * NUM_GEN - 1:0] gen_mode;
    wire [31 * NUM_GEN - 1:0] gen_seed;
    wire [5:0] run_tag;

    // Tables
    wire pattern_read;
    wire [5:0] pattern_index;
    wire [511:0] pattern_word;
    wire flip_read;
    wire [5:0] flip_index;
    wire [511:0] flip_word;

    // History
    wire [1:0] phase;
    wire history_write;
    wire history_write_half;
    wire [6:0] history_write_seq;
    wire [1023:0] history_write_data;
    wire history_read;
    wire history_read_half;
    wire [6:0] history_read_seq;
    wire [1023:0] history_read_data;

    // Transmit side
    wire tx_edge_valid;
    wire tx_edge_sof;
    wire [511:0] tx_edge_data;
    wire tx_mid_valid;
    wire tx_flit_started;
    wire tx_flit_refused;
    wire test_select;
    wire test_valid;
    wire test_sof;
    wire [511:0] test_data;
    wire core_test;
    wire running;
    wire done;
    wire lost;
    wire drain_expired;
    wire [7:0] next_seq;
    wire sent_test;
    wire sent_replay;

    // Receive side
    wire rx_edge_valid;
    wire rx_edge_sof;
    wire [511:0] rx_edge_data;
    wire rx_mid_valid;
    wire rx_flit_started;
    wire rx_flit_refused;
    wire to_link;
    wire rx_test;
    wire rx_open;
    wire drain_drop;
    wire [7:0] retire;
    wire [7:0] outstanding;
    wire replay_request;
    wire [7:0] replay_seq;
    wire loss;
    wire [7:0] loss_amount;
    wire [7:0] status_outstanding;
    wire timer_expired;
    wire [5:0] record_tag;
    wire record_other_type;
    wire capture_write;
    wire [1:0] capture_beat;
    wire [511:0] capture_data;
    wire capture_commit;

    // Logger
    wire counter_read;
    wire [4:0] counter_index;
    wire counter_read_done;
    wire [31:0] counter_read_data;
    wire [31:0] sent_count;
    wire [9:0] log_count;
    wire [6:0] cap_count;
    wire log_read;
    wire [8:0] log_index;
    wire log_read_done;
    wire [31:0] log_read_low;
    wire [31:0] log_read_high;
    wire cap_read;
    wire [11:0] cap_addr;
    wire cap_read_done;
    wire [31:0] cap_read_data;

    // Clocks
    cte_clk_switch u_clk_switch (
        .lclk_hi(lclk_hi),
        .lclk_lo(lclk_lo),
        .scan_clk(scan_clk),
        .phy_rate_sel(phy_rate_sel),
        .test_mode(test_mode),
        .rst_n(rst_n),
        .core_clk(core_clk),
        .link_rst(link_rst)
    );

    cte_clk_mux u_pclk_mux (
        .clk_func(pclk),
        .clk_test(scan_clk),
        .test_mode(test_mode),
        .clk_out(apb_clk)
    );

    // Core resets: logic, then port registers two cycles later, then the pass-through pipelines
    cte_rst_sync #(
        .STAGES(16)
    ) u_core_rst_sync (
        .clk(core_clk),
        .arst_n(rst_n),
        .rst_n(core_rst_n)
    );

    assign core_rst = ~core_rst_n;

    // The switch's reset synchronizers set port_rst on a link clock edge, so the port registers clear within three
    // cycles of the slower link clock even when no core clock runs, as at power-up. core_rst is high whenever link_rst
    // falls, so the flops keep 1 through its release.
    always @(posedge core_clk or posedge link_rst) begin
        if (link_rst)
            port_rst_stage <= 2'b11;
        else
            port_rst_stage <= {port_rst_stage[0], core_rst};
    end

    assign port_rst = port_rst_stage[1];

    always @(posedge core_clk) begin
        pass_rst <= port_rst;
    end

    // Register interface
    cte_apb #(
        .NUM_GEN(NUM_GEN)
    ) u_apb (
        .clk(apb_clk),
        .presetn(presetn),
        .paddr(apb_paddr),
        .psel(apb_psel),
        .penable(apb_penable),
        .pwrite(apb_pwrite),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_pready),
        .pslverr(apb_pslverr),
        .core_rst(core_rst),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .request_tag(request_tag),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error),
        .response_started(response_started)
    );

    cte_regs #(
        .NUM_GEN(NUM_GEN)
    ) u_regs (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .request_tag(request_tag),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_error(response_error),
        .response_started(response_started),
        .test_request(test_request),
        .start(start),
        .stop(stop),
        .flip_once(flip_once),
        .clear(clear),
        .flit_count(flit_count),
        .window(window),
        .timer(timer),
        .retry(retry),
        .drain(drain),
        .flip_every(flip_every),
        .table_len(table_len),
        .slot_map(slot_map),
        .gen_mode(gen_mode),
        .gen_seed(gen_seed),
        .run_tag(run_tag),
        .tx_test(test_select),
        .rx_test(rx_test),
        .rx_open(rx_open),
        .running(running),
        .done(done),
        .lost(lost),
        .drain_expired(drain_expired),
        .retire(retire),
        .outstanding(status_outstanding),
        .log_count(log_count),
        .cap_count(cap_count),
        .counter_read(counter_read),
        .counter_index(counter_index),
        .counter_read_done(counter_read_done),
        .counter_read_data(counter_read_data),
        .log_read(log_read),
        .log_index(log_index),
        .log_read_done(log_read_done),
        .log_read_low(log_read_low),
        .log_read_high(log_read_high),
        .cap_read(cap_read),
        .cap_addr(cap_addr),
        .cap_read_done(cap_read_done),
        .cap_read_data(cap_read_data),
        .pattern_read(pattern_read),
        .pattern_index(pattern_index),
        .pattern_word(pattern_word),
        .flip_read(flip_read),
        .flip_index(flip_index),
        .flip_word(flip_word)
    );

    // Transmit: ll_tx to phy_tx
    cte_pass u_tx_pass (
        .clk(core_clk),
        .pass_rst(pass_rst),
        .port_rst(port_rst),
        .in_valid(ll_tx_valid),
        .in_sof(ll_tx_sof),
        .in_data(ll_tx_data),
        .in_enable(ll_tx_ready),
        .start_ready(1'b1),
        .flit_enable(1'b1),
        .test_select(test_select),
        .test_valid(test_valid),
        .test_sof(test_sof),
        .test_data(test_data),
        .edge_valid(tx_edge_valid),
        .edge_sof(tx_edge_sof),
        .edge_data(tx_edge_data),
        .mid_valid(tx_mid_valid),
        .flit_started(tx_flit_started),
        .flit_refused(tx_flit_refused),
        .out_valid(phy_tx_valid),
        .out_sof(phy_tx_sof),
        .out_data(phy_tx_data)
    );

    cte_tx_build #(
        .NUM_GEN(NUM_GEN)
    ) u_tx_build (
        .clk(core_clk),
        .rst(core_rst),
        .port_rst(port_rst),
        .scan_en(scan_en),
        .phase(phase),
        .test_request(test_request),
        .start(start),
        .stop(stop),
        .flip_once(flip_once),
        .flit_count(flit_count),
        .window(window),
        .drain(drain),
        .flip_every(flip_every),
        .table_len(table_len),
        .slot_map(slot_map),
        .gen_mode(gen_mode),
        .gen_seed(gen_seed),
        .run_tag(run_tag),
        .sent_count(sent_count),
        .outstanding(outstanding),
        .replay_request(replay_request),
        .replay_seq(replay_seq),
        .loss(loss),
        .pattern_read(pattern_read),
        .pattern_index(pattern_index),
        .pattern_word(pattern_word),
        .flip_read(flip_read),
        .flip_index(flip_index),
        .flip_word(flip_word),
        .history_write(history_write),
        .history_half(history_write_half),
        .history_seq(history_write_seq),
        .history_data(history_write_data),
        .ll_tx_valid(ll_tx_valid),
        .ll_tx_sof(ll_tx_sof),
        .ll_tx_ready(ll_tx_ready),
        .pass_edge_valid(tx_edge_valid),
        .pass_mid_valid(tx_mid_valid),
        .test_select(test_select),
        .test_valid(test_valid),
        .test_sof(test_sof),
        .test_data(test_data),
        .core_test(core_test),
        .running(running),
        .done(done),
        .lost(lost),
        .drain_expired(drain_expired),
        .next_seq(next_seq),
        .sent_test(sent_test),
        .sent_replay(sent_replay)
    );

    cte_history u_history (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .phase(phase),
        .write(history_write),
        .write_half(history_write_half),
        .write_seq(history_write_seq),
        .write_data(history_write_data),
        .read(history_read),
        .read_half(history_read_half),
        .read_seq(history_read_seq),
        .read_data(history_read_data)
    );

    // Receive: phy_rx to ll_rx and the checker
    cte_pass u_rx_pass (
        .clk(core_clk),
        .pass_rst(pass_rst),
        .port_rst(port_rst),
        .in_valid(phy_rx_valid),
        .in_sof(phy_rx_sof),
        .in_data(phy_rx_data),
        .in_enable(1'b1),
        .start_ready(ll_rx_ready),
        .flit_enable(to_link),
        .test_select(1'b0),
        .test_valid(1'b0),
        .test_sof(1'b0),
        .test_data(512'd0),
        .edge_valid(rx_edge_valid),
        .edge_sof(rx_edge_sof),
        .edge_data(rx_edge_data),
        .mid_valid(rx_mid_valid),
        .flit_started(rx_flit_started),
        .flit_refused(rx_flit_refused),
        .out_valid(ll_rx_valid),
        .out_sof(ll_rx_sof),
        .out_data(ll_rx_data)
    );

    cte_checker u_checker (
        .clk(core_clk),
        .rst(core_rst),
        .port_rst(port_rst),
        .scan_en(scan_en),
        .read_slot(phase[0]),
        .edge_valid(rx_edge_valid),
        .edge_sof(rx_edge_sof),
        .edge_data(rx_edge_data),
        .core_test(core_test),
        .drain_expired(drain_expired),
        .running(running),
        .start(start),
        .run_tag(run_tag),
        .next_seq(next_seq),
        .timer_limit(timer),
        .retry_limit(retry),
        .history_read(history_read),
        .history_half(history_read_half),
        .history_seq(history_read_seq),
        .history_data(history_read_data),
        .to_link(to_link),
        .rx_test(rx_test),
        .rx_open(rx_open),
        .drain_drop(drain_drop),
        .retire(retire),
        .outstanding(outstanding),
        .replay_request(replay_request),
        .replay_seq(replay_seq),
        .loss(loss),
        .loss_amount(loss_amount),
        .outstanding_now(status_outstanding),
        .timer_expired(timer_expired),
        .evt_valid(evt_valid),
        .evt_seq(evt_seq),
        .evt_mask(evt_mask),
        .evt_crc_err(evt_crc_err),
        .evt_kind(evt_kind),
        .record_tag(record_tag),
        .record_other_type(record_other_type),
        .capture_write(capture_write),
        .capture_beat(capture_beat),
        .capture_data(capture_data),
        .capture_commit(capture_commit)
    );

    cte_logger u_logger (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .start(start),
        .clear(clear),
        .running(running),
        .sent_test(sent_test),
        .sent_replay(sent_replay),
        .timer_expired(timer_expired),
        .loss(loss),
        .loss_amount(loss_amount),
        .link_tx_flit(tx_flit_started),
        .link_rx_flit(rx_flit_started),
        .link_rx_drop(rx_flit_refused),
        .drain_drop(drain_drop),
        .evt_valid(evt_valid),
        .evt_seq(evt_seq),
        .evt_mask(evt_mask),
        .evt_crc_err(evt_crc_err),
        .evt_kind(evt_kind),
        .record_tag(record_tag),
        .record_other_type(record_other_type),
        .capture_write(capture_write),
        .capture_beat(capture_beat),
        .capture_data(capture_data),
        .capture_commit(capture_commit),
        .counter_read(counter_read),
        .counter_index(counter_index),
        .counter_read_done(counter_read_done),
        .counter_read_data(counter_read_data),
        .sent_count(sent_count),
        .log_count(log_count),
        .cap_count(cap_count),
        .log_read(log_read),
        .log_index(log_index),
        .log_read_done(log_read_done),
        .log_read_low(log_read_low),
        .log_read_high(log_read_high),
        .cap_read(cap_read),
        .cap_addr(cap_addr),
        .cap_read_done(cap_read_done),
        .cap_read_data(cap_read_data)
    );

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
