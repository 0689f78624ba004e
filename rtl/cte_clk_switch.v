// Glitch-free switch of the core clock between lclk_hi and lclk_lo, with the scan clock as a third branch. Each
// half requests its clock only when phy_rate_sel names it, test_mode is low, rst_n has been high for three of its
// own cycles and the other half, seen through two flops, is idle. The request passes four flops and a falling-edge
// enable flop, so a gate opens and closes only while its clock is low. A half is busy from two cycles after its
// request enters until a cycle after its enable falls, and its enable loads 1 only while the other half is seen idle.
// The switch is never reset asynchronously, and its flops stay off the scan chains.
module cte_clk_switch (
    input lclk_hi,
    input lclk_lo,
    input scan_clk,
    input phy_rate_sel,
    input test_mode,
    input rst_n,
    output core_clk,
    output link_rst
);

    // Every kit flop here has only a QN output, so the polarity alternates along each chain.

    wire test_mode_n;
    wire hi_sel_n;

    wire hi_rst_stage0;
    wire hi_rst_stage1;
    wire hi_in_reset;
    wire hi_back_stage0;
    wire hi_lo_busy;
    wire hi_request_n;
    wire hi_sync_stage0;
    wire hi_sync_stage1;
    wire hi_sync_stage2;
    wire hi_sync_stage3;
    wire hi_token1;
    wire hi_token3;
    wire hi_token_any;
    wire hi_busy_n;
    wire hi_busy;
    wire hi_hold_n;
    wire hi_enable_n;
    wire hi_enable;
    wire hi_clock;
    wire hi_reset_alone;

    wire lo_rst_stage0;
    wire lo_rst_stage1;
    wire lo_in_reset;
    wire lo_back_stage0;
    wire lo_hi_busy;
    wire lo_request_n;
    wire lo_sync_stage0;
    wire lo_sync_stage1;
    wire lo_sync_stage2;
    wire lo_sync_stage3;
    wire lo_token1;
    wire lo_token3;
    wire lo_token_any;
    wire lo_busy_n;
    wire lo_busy;
    wire lo_hold_n;
    wire lo_enable_n;
    wire lo_enable;
    wire lo_clock;
    wire lo_reset_alone;

    wire both_reset;
    wire scan_clock;

    INVx1_ASAP7_75t_R u_test_inv (.A(test_mode), .Y(test_mode_n));
    INVx1_ASAP7_75t_R u_hi_sel_inv (.A(phy_rate_sel), .Y(hi_sel_n));

    // High half, in lclk_hi
    DFFHQNx1_ASAP7_75t_R u_hi_rst0 (.CLK(lclk_hi), .D(rst_n), .QN(hi_rst_stage0));
    DFFHQNx1_ASAP7_75t_R u_hi_rst1 (.CLK(lclk_hi), .D(hi_rst_stage0), .QN(hi_rst_stage1));
    DFFHQNx1_ASAP7_75t_R u_hi_rst2 (.CLK(lclk_hi), .D(hi_rst_stage1), .QN(hi_in_reset));

    DFFHQNx1_ASAP7_75t_R u_hi_back0 (.CLK(lclk_hi), .D(lo_busy), .QN(hi_back_stage0));
    DFFHQNx1_ASAP7_75t_R u_hi_back1 (.CLK(lclk_hi), .D(hi_back_stage0), .QN(hi_lo_busy));

    OR4x1_ASAP7_75t_R u_hi_req (.A(hi_sel_n), .B(test_mode), .C(hi_lo_busy), .D(hi_in_reset), .Y(hi_request_n));

    DFFHQNx1_ASAP7_75t_R u_hi_sync0 (.CLK(lclk_hi), .D(hi_request_n), .QN(hi_sync_stage0));
    DFFHQNx1_ASAP7_75t_R u_hi_sync1 (.CLK(lclk_hi), .D(hi_sync_stage0), .QN(hi_sync_stage1));
    DFFHQNx1_ASAP7_75t_R u_hi_sync2 (.CLK(lclk_hi), .D(hi_sync_stage1), .QN(hi_sync_stage2));
    DFFHQNx1_ASAP7_75t_R u_hi_sync3 (.CLK(lclk_hi), .D(hi_sync_stage2), .QN(hi_sync_stage3));

    // The enable's first load reads the other half's busy as sampled two cycles after this request entered, and busy
    // rises two cycles after a request enters. Of two requests in flight, the one that turned busy later has seen the
    // other busy, so the two enables are never high together, whatever the timing of phy_rate_sel.
    OR2x2_ASAP7_75t_R u_hi_hold (.A(hi_sync_stage3), .B(hi_lo_busy), .Y(hi_hold_n));
    DFFLQNx1_ASAP7_75t_R u_hi_enable (.CLK(lclk_hi), .D(hi_hold_n), .QN(hi_enable));

    INVx1_ASAP7_75t_R u_hi_stage1_inv (.A(hi_sync_stage1), .Y(hi_token1));
    INVx1_ASAP7_75t_R u_hi_stage3_inv (.A(hi_sync_stage3), .Y(hi_token3));
    OR4x1_ASAP7_75t_R u_hi_busy_or (.A(hi_token1), .B(hi_sync_stage2), .C(hi_token3), .D(hi_enable), .Y(hi_token_any));
    INVx1_ASAP7_75t_R u_hi_busy_inv (.A(hi_token_any), .Y(hi_busy_n));
    DFFHQNx1_ASAP7_75t_R u_hi_busy (.CLK(lclk_hi), .D(hi_busy_n), .QN(hi_busy));

    AND3x1_ASAP7_75t_SL u_hi_gate (.A(lclk_hi), .B(hi_enable), .C(test_mode_n), .Y(hi_clock));

    // Low half, in lclk_lo
    DFFHQNx1_ASAP7_75t_R u_lo_rst0 (.CLK(lclk_lo), .D(rst_n), .QN(lo_rst_stage0));
    DFFHQNx1_ASAP7_75t_R u_lo_rst1 (.CLK(lclk_lo), .D(lo_rst_stage0), .QN(lo_rst_stage1));
    DFFHQNx1_ASAP7_75t_R u_lo_rst2 (.CLK(lclk_lo), .D(lo_rst_stage1), .QN(lo_in_reset));

    DFFHQNx1_ASAP7_75t_R u_lo_back0 (.CLK(lclk_lo), .D(hi_busy), .QN(lo_back_stage0));
    DFFHQNx1_ASAP7_75t_R u_lo_back1 (.CLK(lclk_lo), .D(lo_back_stage0), .QN(lo_hi_busy));

    OR4x1_ASAP7_75t_R u_lo_req (.A(phy_rate_sel), .B(test_mode), .C(lo_hi_busy), .D(lo_in_reset), .Y(lo_request_n));

    DFFHQNx1_ASAP7_75t_R u_lo_sync0 (.CLK(lclk_lo), .D(lo_request_n), .QN(lo_sync_stage0));
    DFFHQNx1_ASAP7_75t_R u_lo_sync1 (.CLK(lclk_lo), .D(lo_sync_stage0), .QN(lo_sync_stage1));
    DFFHQNx1_ASAP7_75t_R u_lo_sync2 (.CLK(lclk_lo), .D(lo_sync_stage1), .QN(lo_sync_stage2));
    DFFHQNx1_ASAP7_75t_R u_lo_sync3 (.CLK(lclk_lo), .D(lo_sync_stage2), .QN(lo_sync_stage3));

    OR2x2_ASAP7_75t_R u_lo_hold (.A(lo_sync_stage3), .B(lo_hi_busy), .Y(lo_hold_n));
    DFFLQNx1_ASAP7_75t_R u_lo_enable (.CLK(lclk_lo), .D(lo_hold_n), .QN(lo_enable));

    INVx1_ASAP7_75t_R u_lo_stage1_inv (.A(lo_sync_stage1), .Y(lo_token1));
    INVx1_ASAP7_75t_R u_lo_stage3_inv (.A(lo_sync_stage3), .Y(lo_token3));
    OR4x1_ASAP7_75t_R u_lo_busy_or (.A(lo_token1), .B(lo_sync_stage2), .C(lo_token3), .D(lo_enable), .Y(lo_token_any));
    INVx1_ASAP7_75t_R u_lo_busy_inv (.A(lo_token_any), .Y(lo_busy_n));
    DFFHQNx1_ASAP7_75t_R u_lo_busy (.CLK(lclk_lo), .D(lo_busy_n), .QN(lo_busy));

    AND3x1_ASAP7_75t_SL u_lo_gate (.A(lclk_lo), .B(lo_enable), .C(test_mode_n), .Y(lo_clock));

    // Reset of the core's port registers, on the running link clock's edges. While neither clock runs, either half's
    // reset synchronizer sets it.
    INVx1_ASAP7_75t_R u_hi_enable_inv (.A(hi_enable), .Y(hi_enable_n));
    INVx1_ASAP7_75t_R u_lo_enable_inv (.A(lo_enable), .Y(lo_enable_n));
    AND2x2_ASAP7_75t_R u_hi_reset_alone (.A(hi_in_reset), .B(lo_enable_n), .Y(hi_reset_alone));
    AND2x2_ASAP7_75t_R u_lo_reset_alone (.A(lo_in_reset), .B(hi_enable_n), .Y(lo_reset_alone));
    AND2x2_ASAP7_75t_R u_both_reset (.A(hi_in_reset), .B(lo_in_reset), .Y(both_reset));
    OR3x1_ASAP7_75t_R u_link_rst (.A(hi_reset_alone), .B(lo_reset_alone), .C(both_reset), .Y(link_rst));

    // Scan branch and root
    AND2x2_ASAP7_75t_SL u_scan_gate (.A(scan_clk), .B(test_mode), .Y(scan_clock));
    OR3x2_ASAP7_75t_SL u_root_or (.A(hi_clock), .B(lo_clock), .C(scan_clock), .Y(core_clk));

endmodule
