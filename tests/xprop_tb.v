`timescale 1ps/1ps
// Four-state reset check of cte, on the RTL or, with XPROP_NETLIST defined, on the netlist
module xprop_tb;

`include "tests/cte_bench.vh"

    localparam RESTART_CYCLES = 12;
    localparam RESET_CYCLES = 16;
    localparam APB_WAIT_CYCLES = 64;

    // Check window and reporting
    // On the netlist scan_out carries the last flop of each chain, which need not be reset, so it is left out
    // while not shifting.
`ifdef XPROP_NETLIST
    localparam IDLE_TIME = 1000000;
    localparam CONTROLS = 10;
    localparam [8*16-1:0] FAIL_PREFIX = "FAIL gate xprop";
`else
    localparam IDLE_TIME = 2000000;
    localparam CONTROLS = 11;
    localparam [8*16-1:0] FAIL_PREFIX = "ERROR";
`endif

    // Data inputs are driven unknown whenever their valid or select is low, which the interface allows
    initial begin
        ll_tx_data = {512{1'bx}};
        phy_rx_data = {512{1'bx}};
        apb_paddr = {12{1'bx}};
        apb_pwrite = 1'bx;
        apb_pwdata = {32{1'bx}};
        scan_in = {8{1'bx}};
    end

    integer errors = 0;

    task fail;
        input [8*48-1:0] what;
        input [63:0] value;
        begin
            errors = errors + 1;
            if (errors <= 50)
                $display("%0s at %0d ps: %0s %0h", FAIL_PREFIX, $time, what, value);
        end
    endtask

`ifndef XPROP_NETLIST
    // Port reset release
    // The port reset flops' set pins have no recovery or removal check, because link_rst releases them only while
    // their D, core_rst, is high. Every fall of link_rst from 1 must meet core_rst at 1.
    integer link_rst_falls = 0;
    reg link_rst_was = 1'bx;

    always @(dut.link_rst) begin
        if (link_rst_was === 1'b1 && dut.link_rst === 1'b0) begin
            link_rst_falls = link_rst_falls + 1;
            if (dut.core_rst !== 1'b1)
                fail("link_rst fell while core_rst is not 1", dut.core_rst);
        end
        link_rst_was = dut.link_rst;
    end
`endif

    // Control outputs
    // Data outputs (ll_rx_data, phy_tx_data, evt_seq, evt_mask, apb_prdata) may be unknown while their valid or
    // pready is low, so they are checked only while it is high.
    reg checking = 1'b0;
    wire [CONTROLS-1:0] unknown;
    integer known_from [0:CONTROLS-1];
    integer unknown_count [0:CONTROLS-1];
    integer i;

    assign unknown[0] = ^ll_tx_ready === 1'bx;
    assign unknown[1] = ^ll_rx_valid === 1'bx;
    assign unknown[2] = ^ll_rx_sof === 1'bx;
    assign unknown[3] = ^phy_tx_valid === 1'bx;
    assign unknown[4] = ^phy_tx_sof === 1'bx;
    assign unknown[5] = ^evt_valid === 1'bx;
    assign unknown[6] = ^evt_kind === 1'bx;
    assign unknown[7] = ^evt_crc_err === 1'bx;
    assign unknown[8] = ^apb_pready === 1'bx;
    assign unknown[9] = ^apb_pslverr === 1'bx;
`ifndef XPROP_NETLIST
    assign unknown[10] = ^scan_out === 1'bx;
`endif

    function [8*12-1:0] control_name;
        input integer index;
        begin
            case (index)
                0: control_name = "ll_tx_ready";
                1: control_name = "ll_rx_valid";
                2: control_name = "ll_rx_sof";
                3: control_name = "phy_tx_valid";
                4: control_name = "phy_tx_sof";
                5: control_name = "evt_valid";
                6: control_name = "evt_kind";
                7: control_name = "evt_crc_err";
                8: control_name = "apb_pready";
                9: control_name = "apb_pslverr";
                10: control_name = "scan_out";
                default: control_name = "?";
            endcase
        end
    endfunction

    // Value of a control output, one character a bit
    function [8*8-1:0] control_value;
        input integer index;
        begin
            case (index)
                0: control_value = bit_text(ll_tx_ready, 1);
                1: control_value = bit_text(ll_rx_valid, 1);
                2: control_value = bit_text(ll_rx_sof, 1);
                3: control_value = bit_text(phy_tx_valid, 1);
                4: control_value = bit_text(phy_tx_sof, 1);
                5: control_value = bit_text(evt_valid, 1);
                6: control_value = bit_text(evt_kind, 2);
                7: control_value = bit_text(evt_crc_err, 1);
                8: control_value = bit_text(apb_pready, 1);
                9: control_value = bit_text(apb_pslverr, 1);
                10: control_value = bit_text(scan_out, 8);
                default: control_value = "       ?";
            endcase
        end
    endfunction

    function [8*8-1:0] bit_text;
        input [7:0] value;
        input integer width;
        integer b;
        begin
            bit_text = "        ";
            for (b = 0; b < width; b = b + 1) begin
                case (value[b])
                    1'b0: bit_text[8*b +: 8] = "0";
                    1'b1: bit_text[8*b +: 8] = "1";
                    1'bz: bit_text[8*b +: 8] = "z";
                    default: bit_text[8*b +: 8] = "x";
                endcase
            end
        end
    endfunction

    initial begin
        for (i = 0; i < CONTROLS; i = i + 1) begin
            known_from[i] = -1;
            unknown_count[i] = 0;
        end
    end

    always @(unknown or checking) begin
        for (i = 0; i < CONTROLS; i = i + 1) begin
            if (unknown[i]) begin
                known_from[i] = -1;
                if (checking) begin
                    unknown_count[i] = unknown_count[i] + 1;
                    fail({control_name(i), " unknown"}, 0);
                end
            end else if (known_from[i] < 0) begin
                known_from[i] = $time;
            end
        end
    end

    // Data under their valids, sampled mid-cycle of the selected link clock and of pclk
    wire core_sample;
    assign core_sample = phy_rate_sel ? lclk_hi : lclk_lo;

    always @(negedge core_sample) begin
        if (checking && ll_rx_valid === 1'b1 && ^ll_rx_data === 1'bx)
            fail("ll_rx_data unknown while valid", 0);
        if (checking && phy_tx_valid === 1'b1 && ^phy_tx_data === 1'bx)
            fail("phy_tx_data unknown while valid", 0);
        if (checking && evt_valid === 1'b1 && ^{evt_seq, evt_mask} === 1'bx)
            fail("evt_seq or evt_mask unknown while valid", 0);
    end

    always @(negedge pclk) begin
        if (checking && apb_pready === 1'b1 && ^apb_prdata === 1'bx)
            fail("apb_prdata unknown with pready", 0);
    end

    // APB read
    reg [31:0] read_data;
    reg read_error;
    integer wait_cycles;

    task apb_read;
        input [11:0] address;
        begin
            @(posedge pclk);
            #100;
            apb_paddr = address;
            apb_pwrite = 1'b0;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            @(posedge pclk);
            #100;
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < APB_WAIT_CYCLES) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            if (apb_pready !== 1'b1)
                fail("no pready on the read of address", address);
            read_data = apb_prdata;
            read_error = apb_pslverr;
            #100;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_paddr = {12{1'bx}};
            apb_pwrite = 1'bx;
        end
    endtask

    // Sequence
    integer rate;
    integer core_half;
    time release_time;
    time check_start;
    reg [31:0] id_value;
    reg [31:0] status_value;

    initial begin
        if (!$value$plusargs("rate=%d", rate))
            rate = 1;
        phy_rate_sel = (rate != 0);
        core_half = phy_rate_sel ? HI_HALF : LO_HALF;

        power_up;
        release_time = $time;

        // The selected clock starts within 12 of its cycles and the core leaves reset 16 core cycles later
        #((RESTART_CYCLES + RESET_CYCLES) * 2 * core_half);
        check_start = $time;
        checking = 1'b1;

        #IDLE_TIME;
        if (ll_tx_ready !== 1'b1)
            fail("ll_tx_ready low in mission mode", ll_tx_ready);
        apb_read(12'h000);
        id_value = read_data;
        if (read_error !== 1'b0)
            fail("pslverr on the ID read", read_error);
        // The netlist has no NUM_GEN to read, so its ID may give any of the allowed counts.
`ifdef XPROP_NETLIST
        if (id_value[31:4] !== {24'h435445, 4'd1} || id_value[3:0] < 2 || id_value[3:0] > 6)
            fail("ID read as", id_value);
`else
        if (id_value !== {24'h435445, 4'd1, 4'd0} + dut.NUM_GEN)
            fail("ID read as", id_value);
`endif
        apb_read(12'h008);
        status_value = read_data;
        if (read_error !== 1'b0)
            fail("pslverr on the STATUS read", read_error);
        if (^status_value === 1'bx)
            fail("STATUS read unknown", status_value);

        repeat (10)
            @(posedge pclk);
        checking = 1'b0;

        $display("");
        $display("rate %0d, rst_n and presetn released at %0d ns, checked from %0d ns to %0d ns", phy_rate_sel,
                 release_time / 1000, check_start / 1000, $time / 1000);
        $display("ID 0x%08h, STATUS 0x%08h", id_value, status_value);
        $display("");
        $display("output           value  known from ns  unknown in window");
        for (i = 0; i < CONTROLS; i = i + 1) begin
            if (known_from[i] < 0)
                $display("%-12s  %8s  %13s  %17d", control_name(i), control_value(i), "never", unknown_count[i]);
            else
                $display("%-12s  %8s  %13d  %17d", control_name(i), control_value(i), known_from[i] / 1000,
                         unknown_count[i]);
        end
`ifdef XPROP_NETLIST
        $display("scan_out      %8s  (not checked while not shifting)", bit_text(scan_out, 8));
`else
        $display("link_rst fell %0d times, each with core_rst high", link_rst_falls);
        if (link_rst_falls == 0)
            fail("link_rst never fell", 0);
`endif
        $display("");
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

    initial begin
        #(RESET_LOW + IDLE_TIME + 1000000);
        fail("watchdog, the run did not finish", 0);
        $display("TEST FAIL");
        $finish;
    end

endmodule
