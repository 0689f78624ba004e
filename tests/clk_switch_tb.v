`timescale 1ps/1ps
// Core clock switch: whole core-clock phases and the port reset through rate changes, short excursions of
// phy_rate_sel, resets, stopped clocks, power-up and scan entry
module clk_switch_tb;

    localparam HI_HALF = 500;
    localparam LO_HALF = 1001;
    localparam SCAN_HALF = 5000;
    localparam SLACK = 5;
    localparam RESET_LOW = 40000;
    localparam SWEEP_STEP = 25;
    localparam CHANGE_CYCLES = 16;
    localparam RESTART_CYCLES = 12;
    localparam FLUSH_CYCLES = 8;
    localparam OLD_HALF_CYCLES = 5;
    localparam NEW_HALF_CYCLES = 7;
    localparam LINK_RST_LIMIT = 4 * 2 * LO_HALF;
    localparam GAP_FIRST = 4000;
    localparam GAP_LAST = 16000;
    localparam GAP_STEP = 100;
    localparam PHASES = 8;
    localparam PHASE_STEP = 263;

    localparam HI = 0;
    localparam LO = 1;
    localparam SCAN = 2;
    localparam NONE = 3;

    localparam POWER_UP = 0;
    localparam RATE_CHANGE = 1;
    localparam EXCURSION_HI = 2;
    localparam EXCURSION_LO = 3;
    localparam SWEEP_SEL1_HI = 4;
    localparam SWEEP_SEL1_LO = 5;
    localparam SWEEP_SEL0_HI = 6;
    localparam SWEEP_SEL0_LO = 7;
    localparam STOP_HI_LOW = 8;
    localparam STOP_HI_HIGH = 9;
    localparam STOP_LO_LOW = 10;
    localparam STOP_LO_HIGH = 11;
    localparam SCAN_ENTRY = 12;
    localparam SCAN_EXIT = 13;
    localparam SECTIONS = 14;

    reg lclk_hi = 1'b0;
    reg lclk_lo = 1'b0;
    reg scan_clk = 1'b0;
    reg phy_rate_sel = 1'b1;
    reg test_mode = 1'b0;
    reg rst_n = 1'b0;
    wire core_clk;
    wire link_rst;

    cte_clk_switch dut (
        .lclk_hi(lclk_hi),
        .lclk_lo(lclk_lo),
        .scan_clk(scan_clk),
        .phy_rate_sel(phy_rate_sel),
        .test_mode(test_mode),
        .rst_n(rst_n),
        .core_clk(core_clk),
        .link_rst(link_rst)
    );

    // Link clocks
    // Each clock toggles only on its own time grid, so a parked clock resumes with whole phases. lclk_lo runs
    // 0.1% slow, so its phase against lclk_hi walks through the run as between two unrelated sources.
    reg hi_run = 1'b1;
    reg lo_run = 1'b1;

    initial begin
        #137;
        forever begin
            #HI_HALF;
            if (hi_run)
                lclk_hi = ~lclk_hi;
        end
    end

    initial begin
        #611;
        forever begin
            #LO_HALF;
            if (lo_run)
                lclk_lo = ~lclk_lo;
        end
    end

    initial begin
        #3;
        forever begin
            #SCAN_HALF;
            scan_clk = ~scan_clk;
        end
    end

    // Names and periods
    function integer half_period;
        input integer source;
        begin
            case (source)
                HI: half_period = HI_HALF;
                LO: half_period = LO_HALF;
                SCAN: half_period = SCAN_HALF;
                default: half_period = HI_HALF;
            endcase
        end
    endfunction

    function [8*8-1:0] source_name;
        input integer source;
        begin
            case (source)
                HI: source_name = "lclk_hi";
                LO: source_name = "lclk_lo";
                SCAN: source_name = "scan_clk";
                default: source_name = "none";
            endcase
        end
    endfunction

    function [8*40-1:0] section_name;
        input integer index;
        begin
            case (index)
                POWER_UP: section_name = "power-up from seeded states";
                RATE_CHANGE: section_name = "rate change, both clocks running";
                EXCURSION_HI: section_name = "phy_rate_sel excursion from lclk_hi";
                EXCURSION_LO: section_name = "phy_rate_sel excursion from lclk_lo";
                SWEEP_SEL1_HI: section_name = "rst_n sweep, sel 1, lclk_hi high";
                SWEEP_SEL1_LO: section_name = "rst_n sweep, sel 1, lclk_lo high";
                SWEEP_SEL0_HI: section_name = "rst_n sweep, sel 0, lclk_hi high";
                SWEEP_SEL0_LO: section_name = "rst_n sweep, sel 0, lclk_lo high";
                STOP_HI_LOW: section_name = "sel 1 to 0, lclk_hi parked low";
                STOP_HI_HIGH: section_name = "sel 1 to 0, lclk_hi parked high";
                STOP_LO_LOW: section_name = "sel 0 to 1, lclk_lo parked low";
                STOP_LO_HIGH: section_name = "sel 0 to 1, lclk_lo parked high";
                SCAN_ENTRY: section_name = "scan entry, lclk_hi parked high";
                SCAN_EXIT: section_name = "scan exit to lclk_hi";
                default: section_name = "unknown";
            endcase
        end
    endfunction

    function integer selected;
        input sel;
        begin
            if (sel)
                selected = HI;
            else
                selected = LO;
        end
    endfunction

    // Results
    integer section = POWER_UP;
    integer errors = 0;
    integer section_events [0:SECTIONS-1];
    integer section_pulses [0:SECTIONS-1];
    integer section_errors [0:SECTIONS-1];
    integer high_margin [0:SECTIONS-1];
    integer low_margin [0:SECTIONS-1];
    integer worst_restart [0:SECTIONS-1];
    integer s;

    initial begin
        for (s = 0; s < SECTIONS; s = s + 1) begin
            section_events[s] = 0;
            section_pulses[s] = 0;
            section_errors[s] = 0;
            high_margin[s] = 1000000;
            low_margin[s] = 1000000;
            worst_restart[s] = 0;
        end
    end

    task fail;
        input [8*48-1:0] what;
        input integer value;
        begin
            errors = errors + 1;
            section_errors[section] = section_errors[section] + 1;
            if (errors <= 100)
                $display("ERROR %0t ps, %0s: %0s %0d", $time, section_name(section), what, value);
        end
    endtask

    // Core clock phases
    // A high phase is held to the half period of the branch that raised it, and a low phase to that of the branch
    // that ends it, so the first pulse after a switch must also follow a whole low phase of its clock.
    reg measure = 1'b0;
    reg have_rise = 1'b0;
    reg have_fall = 1'b0;
    time rise_time = 0;
    time fall_time = 0;
    integer pulse_source = NONE;
    integer high_width;
    integer low_width;
    integer rises [0:3];
    integer total_rises = 0;
    time last_rise = 0;

    integer run_source = NONE;
    time run_start = 0;

    integer watched_source = NONE;
    reg restart_seen = 1'b0;
    time restart_at = 0;

    initial begin
        for (s = 0; s < 4; s = s + 1)
            rises[s] = 0;
    end

    always @(posedge core_clk) begin
        case ({dut.scan_clock, dut.lo_clock, dut.hi_clock})
            3'b001: pulse_source = HI;
            3'b010: pulse_source = LO;
            3'b100: pulse_source = SCAN;
            default: pulse_source = NONE;
        endcase
        if (pulse_source != run_source || $time - last_rise > 2 * half_period(pulse_source) + SLACK)
            run_start = $time;
        run_source = pulse_source;
        rises[pulse_source] = rises[pulse_source] + 1;
        total_rises = total_rises + 1;
        last_rise = $time;
        if (pulse_source == watched_source && !restart_seen) begin
            restart_seen = 1'b1;
            restart_at = $time;
        end
        if (measure) begin
            section_pulses[section] = section_pulses[section] + 1;
            if (pulse_source == NONE)
                fail("rising edge without exactly one branch high", 0);
            if (have_fall) begin
                low_width = $time - fall_time;
                if (low_width - half_period(pulse_source) < low_margin[section])
                    low_margin[section] = low_width - half_period(pulse_source);
                if (low_width < half_period(pulse_source) - SLACK)
                    fail("short low phase, ps", low_width);
            end
            have_rise = 1'b1;
        end
        rise_time = $time;
    end

    always @(negedge core_clk) begin
        if (measure && have_rise) begin
            high_width = $time - rise_time;
            if (high_width - half_period(pulse_source) < high_margin[section])
                high_margin[section] = high_width - half_period(pulse_source);
            if (high_width < half_period(pulse_source) - SLACK)
                fail("short high phase, ps", high_width);
        end
        fall_time = $time;
        have_fall = measure;
    end

    always @(core_clk) begin
        if (measure && core_clk !== 1'b0 && core_clk !== 1'b1)
            fail("core clock unknown", 0);
    end

    // Enables
    reg check_enables = 1'b0;

    always @(dut.hi_enable or dut.lo_enable or check_enables) begin
        if (check_enables) begin
            if (dut.hi_enable === 1'b1 && dut.lo_enable === 1'b1)
                fail("both enables high", 0);
            if (dut.hi_enable !== 1'b0 && dut.hi_enable !== 1'b1)
                fail("lclk_hi enable unknown", 0);
            if (dut.lo_enable !== 1'b0 && dut.lo_enable !== 1'b1)
                fail("lclk_lo enable unknown", 0);
        end
    end

    // Scan clock through the switch
    reg scan_follow = 1'b0;

    always @(scan_clk or core_clk) begin
        if (scan_follow) begin
            #1;
            if (core_clk !== scan_clk)
                fail("core clock differs from scan_clk", core_clk);
        end
    end

    // Port reset
    // link_rst must be high from four lclk_lo cycles after rst_n falls (or after a power-up state is loaded) until
    // rst_n rises, and low from four lclk_lo cycles after that. While a half's enable is high, link_rst may change
    // only at an edge of that half's clock, because it sets the port registers on the core clock. A power-up state
    // with both enables high is exempt until one of them falls.
    reg check_link_rst = 1'b0;
    time reset_mark = 0;
    time release_mark = 0;
    time hi_edge = 0;
    time lo_edge = 0;
    time hi_enable_change = 0;
    time lo_enable_change = 0;
    reg both_enables = 1'b0;
    time both_enables_end = 0;

    always @(lclk_hi)
        hi_edge = $time;

    always @(lclk_lo)
        lo_edge = $time;

    always @(dut.hi_enable)
        hi_enable_change = $time;

    always @(dut.lo_enable)
        lo_enable_change = $time;

    always @(dut.hi_enable or dut.lo_enable) begin
        if (both_enables && (dut.hi_enable !== 1'b1 || dut.lo_enable !== 1'b1))
            both_enables_end = $time;
        both_enables = dut.hi_enable === 1'b1 && dut.lo_enable === 1'b1;
    end

    always @(negedge rst_n)
        reset_mark = $time;

    always @(posedge rst_n)
        release_mark = $time;

    // Marks are at least 16 ns apart, twice the limit, so this block is always back in time for the next one.
    always @(reset_mark or release_mark) begin
        #(LINK_RST_LIMIT);
        if (check_link_rst && rst_n === 1'b0 && link_rst !== 1'b1)
            fail("link_rst not high four lclk_lo cycles into reset", 0);
        if (check_link_rst && rst_n === 1'b1 && link_rst !== 1'b0)
            fail("link_rst high four lclk_lo cycles after release", 0);
    end

    always @(link_rst) begin
        if (check_link_rst) begin
            if (link_rst !== 1'b0 && link_rst !== 1'b1)
                fail("link_rst unknown", 0);
            else if (rst_n === 1'b0 && link_rst === 1'b0 && $time >= reset_mark + LINK_RST_LIMIT)
                fail("link_rst fell in reset", 0);
            else if (rst_n === 1'b1 && link_rst === 1'b1)
                fail("link_rst rose out of reset", 0);

            if (!both_enables && both_enables_end != $time) begin
                if ((dut.hi_enable === 1'b1 || hi_enable_change == $time) && $time - hi_edge > SLACK)
                    fail("link_rst changed away from an lclk_hi edge, ps", $time - hi_edge);
                if ((dut.lo_enable === 1'b1 || lo_enable_change == $time) && $time - lo_edge > SLACK)
                    fail("link_rst changed away from an lclk_lo edge, ps", $time - lo_edge);
            end
        end
    end

    task start_measure;
        begin
            if (core_clk !== 1'b0)
                fail("core clock not low when measuring starts", 0);
            fall_time = $time;
            have_fall = 1'b1;
            have_rise = 1'b0;
            measure = 1'b1;
            check_enables = 1'b1;
        end
    endtask

    task watch_restart;
        input integer source;
        begin
            watched_source = source;
            restart_seen = 1'b0;
        end
    endtask

    // The watched branch must give its first pulse by start + limit
    task expect_restart;
        input [63:0] start;
        input integer limit;
        begin
            while (!restart_seen && $time < start + limit)
                #10;
            if (!restart_seen) begin
                fail("no restart on the selected clock within ps", limit);
            end else if (restart_at - start > worst_restart[section]) begin
                worst_restart[section] = restart_at - start;
            end
            watched_source = NONE;
        end
    endtask

    task expect_running;
        input integer source;
        input integer cycles;
        integer own;
        integer others;
        begin
            own = rises[source];
            others = total_rises - own;
            #(cycles * 2 * half_period(source));
            if (rises[source] - own < cycles - 1)
                fail("core clock stopped, pulses seen", rises[source] - own);
            if (total_rises - rises[source] != others)
                fail("pulses from another branch", total_rises - rises[source] - others);
        end
    endtask

    // Rate change
    // The old request passes four flops from the first old edge after the change, the enable falls at the next
    // falling edge and busy a cycle later, so the old half is idle within five old cycles. The new half sees that
    // at its second edge after it, and its request passes four flops, so the first new pulse comes at most seven new
    // cycles later.
    function integer switch_limit;
        input integer old_source;
        input integer new_source;
        begin
            switch_limit = 2 * OLD_HALF_CYCLES * half_period(old_source)
                           + 2 * NEW_HALF_CYCLES * half_period(new_source);
        end
    endfunction

    task change_rate;
        input sel;
        integer old_source;
        integer new_source;
        time start;
        begin
            old_source = selected(phy_rate_sel);
            new_source = selected(sel);
            watch_restart(new_source);
            start = $time;
            phy_rate_sel = sel;
            expect_restart(start, switch_limit(old_source, new_source));
            expect_running(new_source, 20);
        end
    endtask

    // Short excursion of phy_rate_sel
    // The selected clock is named again after gap ps, at any point of a hand-over. Its branch may give a few pulses
    // and stop again while the other half drains, so we check the run that is still going 20 cycles later. It must
    // have started within the hand-over limit from the other half, counted from the return.
    task excursion;
        input integer gap;
        input integer phase;
        integer home;
        integer away;
        integer limit;
        time start;
        begin
            home = selected(phy_rate_sel);
            away = selected(~phy_rate_sel);
            limit = switch_limit(away, home);
            @(posedge lclk_lo);
            #(phase);
            phy_rate_sel = ~phy_rate_sel;
            #(gap);
            start = $time;
            phy_rate_sel = ~phy_rate_sel;
            #(limit);
            expect_running(home, 20);
            if (run_source != home || run_start > start + limit)
                fail("selected clock not running steadily within ps", limit);
            else if (run_start > start && run_start - start > worst_restart[section])
                worst_restart[section] = run_start - start;
            section_events[section] = section_events[section] + 1;
        end
    endtask

    task excursion_sweep;
        input sel;
        integer gap;
        integer phase;
        begin
            if (phy_rate_sel != sel)
                change_rate(sel);
            for (phase = 0; phase < PHASES; phase = phase + 1)
                for (gap = GAP_FIRST; gap <= GAP_LAST; gap = gap + GAP_STEP)
                    excursion(gap, phase * PHASE_STEP);
        end
    endtask

    // Reset pulse of the minimum length, starting now
    // The core clock gives seven or eight more rising edges (three reset and four request stages, one more when
    // rst_n falls on an edge), its enable falls at the next falling edge, so the switch is flushed within eight
    // cycles. The clock then stays low and restarts on the selected clock within 12 of its cycles.
    task reset_pulse;
        integer before;
        integer stopped;
        integer source;
        time fall;
        begin
            source = selected(phy_rate_sel);
            before = total_rises;
            if (last_rise == $time)
                before = before - 1;
            fall = $time;
            rst_n = 1'b0;
            #(FLUSH_CYCLES * 2 * half_period(source));
            stopped = total_rises;
            if (stopped - before < 7)
                fail("too few rising edges after rst_n fell", stopped - before);
            if (stopped - before > 8)
                fail("core clock still running in reset, edges", stopped - before);
            #(fall + RESET_LOW - $time);
            if (total_rises != stopped)
                fail("core clock pulses late in reset", total_rises - stopped);
            watch_restart(source);
            rst_n = 1'b1;
            expect_restart(fall + RESET_LOW, RESTART_CYCLES * 2 * half_period(source));
            expect_running(source, 20);
        end
    endtask

    task reset_sweep;
        input sel;
        input integer swept;
        integer k;
        begin
            if (phy_rate_sel != sel)
                change_rate(sel);
            for (k = 0; k * SWEEP_STEP <= half_period(swept); k = k + 1) begin
                if (swept == HI)
                    @(posedge lclk_hi);
                else
                    @(posedge lclk_lo);
                #(k * SWEEP_STEP);
                reset_pulse;
                section_events[section] = section_events[section] + 1;
            end
        end
    endtask

    // Power-up from a given state of all 22 switch flops
    // The state is forced onto every flop's internal data net while both clocks run, so each flop loads it at its
    // own edge. It is released between lclk_hi edges. From then on rst_n is held low for the minimum time, and the
    // switch must be flushed, both enables low, at the first falling edge of lclk_lo after its seventh rising edge.
    // Icarus warns that each forced value is taken once, which is what is wanted here.
    task load_state;
        input [21:0] state;
        begin
            force dut.u_hi_rst0.int_fwire_d = state[0];
            force dut.u_hi_rst1.int_fwire_d = state[1];
            force dut.u_hi_rst2.int_fwire_d = state[2];
            force dut.u_hi_back0.int_fwire_d = state[3];
            force dut.u_hi_back1.int_fwire_d = state[4];
            force dut.u_hi_sync0.int_fwire_d = state[5];
            force dut.u_hi_sync1.int_fwire_d = state[6];
            force dut.u_hi_sync2.int_fwire_d = state[7];
            force dut.u_hi_sync3.int_fwire_d = state[8];
            force dut.u_hi_enable.int_fwire_d = state[9];
            force dut.u_hi_busy.int_fwire_d = state[10];
            force dut.u_lo_rst0.int_fwire_d = state[11];
            force dut.u_lo_rst1.int_fwire_d = state[12];
            force dut.u_lo_rst2.int_fwire_d = state[13];
            force dut.u_lo_back0.int_fwire_d = state[14];
            force dut.u_lo_back1.int_fwire_d = state[15];
            force dut.u_lo_sync0.int_fwire_d = state[16];
            force dut.u_lo_sync1.int_fwire_d = state[17];
            force dut.u_lo_sync2.int_fwire_d = state[18];
            force dut.u_lo_sync3.int_fwire_d = state[19];
            force dut.u_lo_enable.int_fwire_d = state[20];
            force dut.u_lo_busy.int_fwire_d = state[21];

            @(posedge lclk_lo);
            @(negedge lclk_lo);
            @(lclk_hi);
            #(HI_HALF / 2);

            release dut.u_hi_rst0.int_fwire_d;
            release dut.u_hi_rst1.int_fwire_d;
            release dut.u_hi_rst2.int_fwire_d;
            release dut.u_hi_back0.int_fwire_d;
            release dut.u_hi_back1.int_fwire_d;
            release dut.u_hi_sync0.int_fwire_d;
            release dut.u_hi_sync1.int_fwire_d;
            release dut.u_hi_sync2.int_fwire_d;
            release dut.u_hi_sync3.int_fwire_d;
            release dut.u_hi_enable.int_fwire_d;
            release dut.u_hi_busy.int_fwire_d;
            release dut.u_lo_rst0.int_fwire_d;
            release dut.u_lo_rst1.int_fwire_d;
            release dut.u_lo_rst2.int_fwire_d;
            release dut.u_lo_back0.int_fwire_d;
            release dut.u_lo_back1.int_fwire_d;
            release dut.u_lo_sync0.int_fwire_d;
            release dut.u_lo_sync1.int_fwire_d;
            release dut.u_lo_sync2.int_fwire_d;
            release dut.u_lo_sync3.int_fwire_d;
            release dut.u_lo_enable.int_fwire_d;
            release dut.u_lo_busy.int_fwire_d;
        end
    endtask

    wire [21:0] flop_state;
    assign flop_state = {
        dut.lo_busy,
        dut.lo_enable,
        dut.lo_sync_stage3,
        dut.lo_sync_stage2,
        dut.lo_sync_stage1,
        dut.lo_sync_stage0,
        dut.lo_hi_busy,
        dut.lo_back_stage0,
        dut.lo_in_reset,
        dut.lo_rst_stage1,
        dut.lo_rst_stage0,
        dut.hi_busy,
        dut.hi_enable,
        dut.hi_sync_stage3,
        dut.hi_sync_stage2,
        dut.hi_sync_stage1,
        dut.hi_sync_stage0,
        dut.hi_lo_busy,
        dut.hi_back_stage0,
        dut.hi_in_reset,
        dut.hi_rst_stage1,
        dut.hi_rst_stage0
    };

    task power_up;
        input [22:0] state;
        integer source;
        time start;
        begin
            rst_n = 1'b0;
            #(8 * 2 * LO_HALF);
            measure = 1'b0;
            check_enables = 1'b0;
            check_link_rst = 1'b0;
            phy_rate_sel = state[22];
            source = selected(state[22]);
            load_state(state[21:0]);
            start = $time;
            reset_mark = start;
            check_link_rst = 1'b1;
            if (flop_state !== state[21:0])
                fail("state not loaded", state);

            repeat (FLUSH_CYCLES - 1)
                @(posedge lclk_lo);
            @(negedge lclk_lo);
            #1;
            if (dut.hi_enable !== 1'b0 || dut.lo_enable !== 1'b0)
                fail("switch not flushed, state", state);
            start_measure;

            #(start + RESET_LOW - $time);
            watch_restart(source);
            rst_n = 1'b1;
            expect_restart(start + RESET_LOW, RESTART_CYCLES * 2 * half_period(source));
            expect_running(source, 20);
            section_events[section] = section_events[section] + 1;
        end
    endtask

    function [31:0] xorshift;
        input [31:0] x;
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            y = y ^ (y << 5);
            xorshift = y;
        end
    endfunction

    // Stopped clock
    // After the change the old clock runs exactly 16 more cycles, then stops low or high, and the core clock must run
    // on the new one. The old clock then resumes and the rate goes back.
    task stop_after_change;
        input park_high;
        integer old_source;
        integer new_source;
        time start;
        begin
            old_source = selected(phy_rate_sel);
            new_source = selected(~phy_rate_sel);
            watch_restart(new_source);
            start = $time;
            phy_rate_sel = ~phy_rate_sel;
            if (old_source == HI) begin
                repeat (CHANGE_CYCLES)
                    @(posedge lclk_hi);
                if (!park_high)
                    @(negedge lclk_hi);
                hi_run = 1'b0;
            end else begin
                repeat (CHANGE_CYCLES)
                    @(posedge lclk_lo);
                if (!park_high)
                    @(negedge lclk_lo);
                lo_run = 1'b0;
            end
            expect_restart(start, switch_limit(old_source, new_source));
            expect_running(new_source, 40);
            hi_run = 1'b1;
            lo_run = 1'b1;
            expect_running(new_source, 20);
            change_rate(~phy_rate_sel);
            section_events[section] = section_events[section] + 1;
        end
    endtask

    // Sequence
    integer seed;
    integer trials;
    integer k;
    reg [31:0] random_state;
    time start;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("trials=%d", trials))
            trials = 256;
        random_state = seed;
        if (random_state == 0)
            random_state = 1;
        $display("clock switch test: seed %0d, %0d power-up states", seed, trials);

        // The first two states are all zeros and all ones, the rest are drawn from the seed
        section = POWER_UP;
        for (k = 0; k < trials; k = k + 1) begin
            if (k == 0) begin
                power_up(23'h000000);
            end else if (k == 1) begin
                power_up(23'h7fffff);
            end else begin
                random_state = xorshift(random_state);
                power_up(random_state[22:0]);
            end
        end

        section = RATE_CHANGE;
        for (k = 0; k < 8; k = k + 1) begin
            @(posedge lclk_lo);
            #((k * 263) % (2 * LO_HALF));
            change_rate(~phy_rate_sel);
            section_events[section] = section_events[section] + 1;
            #20000;
        end

        section = EXCURSION_HI;
        excursion_sweep(1'b1);
        section = EXCURSION_LO;
        excursion_sweep(1'b0);

        section = SWEEP_SEL1_HI;
        reset_sweep(1'b1, HI);
        section = SWEEP_SEL1_LO;
        reset_sweep(1'b1, LO);
        section = SWEEP_SEL0_HI;
        reset_sweep(1'b0, HI);
        section = SWEEP_SEL0_LO;
        reset_sweep(1'b0, LO);

        section = STOP_HI_LOW;
        if (!phy_rate_sel)
            change_rate(1'b1);
        stop_after_change(1'b0);
        section = STOP_HI_HIGH;
        stop_after_change(1'b1);
        section = STOP_LO_LOW;
        change_rate(1'b0);
        stop_after_change(1'b0);
        section = STOP_LO_HIGH;
        stop_after_change(1'b1);

        // Scan entry with lclk_hi parked high while its gate is open
        // test_mode rises at a falling edge of scan_clk, as the tester does, so the first low phase is whole.
        section = SCAN_ENTRY;
        change_rate(1'b1);
        @(posedge lclk_hi);
        hi_run = 1'b0;
        #3000;
        if (dut.hi_enable !== 1'b1 || core_clk !== 1'b1)
            fail("lclk_hi not parked through an open gate", 0);
        @(negedge scan_clk);
        watch_restart(SCAN);
        start = $time;
        test_mode = 1'b1;
        scan_follow = 1'b1;
        expect_restart(start, 2 * SCAN_HALF);
        expect_running(SCAN, 20);
        section_events[section] = section_events[section] + 1;

        // Scan exit, lclk_hi running again before test_mode falls
        section = SCAN_EXIT;
        hi_run = 1'b1;
        repeat (CHANGE_CYCLES)
            @(posedge lclk_hi);
        @(negedge scan_clk);
        scan_follow = 1'b0;
        watch_restart(HI);
        start = $time;
        test_mode = 1'b0;
        expect_restart(start, RESTART_CYCLES * 2 * HI_HALF);
        expect_running(HI, 20);
        section_events[section] = section_events[section] + 1;

        finish_test;
    end

    // Results table
    task finish_test;
        begin
            measure = 1'b0;
            $display("");
            $display("  events  pulses  high margin ps  low margin ps  restart ps  errors  section");
            for (s = 0; s < SECTIONS; s = s + 1) begin
                if (section_events[s] == 0) begin
                    errors = errors + 1;
                    section_errors[s] = section_errors[s] + 1;
                end
                if (section_pulses[s] == 0)
                    $display("%8d %7d %15s %14s %11d %7d  %0s", section_events[s], 0, "-", "-",
                             worst_restart[s], section_errors[s], section_name(s));
                else
                    $display("%8d %7d %15d %14d %11d %7d  %0s", section_events[s], section_pulses[s],
                             high_margin[s], low_margin[s], worst_restart[s], section_errors[s], section_name(s));
            end
            $display("");
            $display("margins are the shortest phase minus the half period of its clock, limit -%0d ps", SLACK);
            if (errors == 0)
                $display("TEST PASS");
            else
                $display("TEST FAIL");
            $finish;
        end
    endtask

    initial begin
        repeat (20000)
            #1000000;
        fail("watchdog, run did not finish", 0);
        finish_test;
    end

endmodule
