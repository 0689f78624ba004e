// Transmit side in test mode. In the last cycle of every four-cycle flit slot it decides what the next slot
// carries: a pending replay request first, else a test flit if the run may send and the window is open. A flit then
// runs down a fixed pipeline: generators, slot assembly and header, flip injection, CRC, and the test-mode mux of the
// transmit pass-through, while its unflipped half flits go to the history on even cycles. The run state, the drain
// counter and the mode handover with ll_tx_ready are kept here as well.
module cte_tx_build #(
    parameter NUM_GEN = 4
) (
    input clk,
    input rst,
    input port_rst,
    input scan_en,
    input [1:0] phase,
    input test_request,
    input start,
    input stop,
    input flip_once,
    input [31:0] flit_count,
    input [7:0] window,
    input [15:0] drain,
    input [15:0] flip_every,
    input [6:0] table_len,
    input [44:0] slot_map,
    input [2 * NUM_GEN - 1:0] gen_mode,
    input [31 * NUM_GEN - 1:0] gen_seed,
    input [5:0] run_tag,
    input [31:0] sent_count,
    input [7:0] outstanding,
    input replay_request,
    input [7:0] replay_seq,
    input loss,
    output pattern_read,
    output reg [5:0] pattern_index,
    input [511:0] pattern_word,
    output flip_read,
    output [5:0] flip_index,
    input [511:0] flip_word,
    output history_write,
    output history_half,
    output [6:0] history_seq,
    output [1023:0] history_data,
    input ll_tx_valid,
    input ll_tx_sof,
    output reg ll_tx_ready,
    input pass_edge_valid,
    input pass_mid_valid,
    output reg test_select,
    output test_valid,
    output test_sof,
    output [511:0] test_data,
    output core_test,
    output reg running,
    output reg done,
    output reg lost,
    output drain_expired,
    output reg [7:0] next_seq,
    output reg sent_test,
    output reg sent_replay
);

    // Byte lane groups of a beat: lanes 0-1, then 2-17, 18-33, 34-49 and 50-63. Group 0 holds the header in beat 0
    // and the end of slot 4b-1 in beat b; group k (1 to 4) holds slot 4b+k-1.
    function integer lane_group;
        input integer lane;
        begin
            if (lane < 2)
                lane_group = 0;
            else
                lane_group = (lane - 2) / 16 + 1;
        end
    endfunction

    function [2:0] slot_generator;
        input [44:0] map;
        input [3:0] slot;
        begin
            if (slot == 4'd15)
                slot_generator = 3'd7;
            else
                slot_generator = map[3 * slot +: 3];
        end
    endfunction

    reg sending;
    reg count_reached;
    reg window_open;
    reg first_pending;
    reg replay_pending;
    reg [7:0] replay_number;
    reg test_request_seen;
    reg [15:0] drain_count;
    reg [15:0] flip_phase;
    reg [3:0] flip_number;
    reg flip_once_pending;

    reg s0_valid;
    reg s0_test;
    reg s0_flip;
    reg [1:0] s0_beat;
    reg [7:0] s0_seq;
    reg [3:0] s0_flip_number;

    reg s1_valid;
    reg s1_test;
    reg s1_flip;
    reg [1:0] s1_beat;
    reg [6:0] s1_seq;
    reg s2_valid;
    reg [1:0] s2_beat;
    reg s2_last;
    reg s3_valid;
    reg [1:0] s3_beat;
    reg s4_valid;
    reg [1:0] s4_beat;

    reg [5 * NUM_GEN - 1:0] lane_select;
    reg [15:0] header_lanes;
    reg [511:0] beat_assembled;
    reg [511:0] beat_unflipped;
    reg [511:0] beat_sent;
    reg [511:0] beat_flipped;
    reg [511:0] beat_out;

    reg tx_in_flit;
    reg [1:0] tx_beat;

    wire more_to_send;
    wire [7:0] window_limit;
    wire slot_decide;
    wire start_replay;
    wire start_test;
    wire run_end;
    wire build_idle;
    wire test_beat_next;
    wire any_table_mode;
    wire [15:0] flip_phase_next;
    wire flip_every_hit;
    wire flip_this;
    wire [6:0] table_length;
    wire [6:0] pattern_index_next;
    wire generate_advance;
    wire [512 * NUM_GEN - 1:0] gen_data;
    wire [1:0] header_type;
    wire [511:0] lane_flip_mask;
    wire build_clk;
    wire crc_valid;
    wire [63:0] crc_value;
    wire drain_restart;
    wire [NUM_GEN - 1:0] table_modes;
    wire accept;
    wire accept_first;
    wire accept_last;

    integer lane;
    integer gen;
    integer select_gen;

    // Run state. The flit count and the window are compared a cycle ahead; both move at most once per flit slot.
    assign window_limit = (window == 8'd0 || window > 8'd128) ? 8'd128 : window;

    always @(posedge clk) begin
        if (rst | start)
            count_reached <= 1'b0;
        else
            count_reached <= (flit_count != 32'd0) & (sent_count == flit_count);
    end

    always @(posedge clk) begin
        window_open <= (outstanding < window_limit);
    end

    assign more_to_send = sending & ~count_reached;
    assign run_end = running & ~more_to_send & (outstanding == 8'd0) & ~replay_pending & ~s0_valid;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            sending <= 1'b0;
            done <= 1'b0;
            lost <= 1'b0;
            first_pending <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            sending <= ~stop;
            done <= 1'b0;
            lost <= 1'b0;
            first_pending <= 1'b1;
        end else if (loss) begin
            running <= 1'b0;
            sending <= 1'b0;
            done <= 1'b1;
            lost <= 1'b1;
        end else if (run_end) begin
            running <= 1'b0;
            done <= 1'b1;
        end else begin
            if (stop)
                sending <= 1'b0;
            if (start_test)
                first_pending <= 1'b0;
        end
    end

    // Slot decision, in the last cycle of each flit slot
    assign slot_decide = test_select & (phase == 2'd3);
    assign start_replay = slot_decide & replay_pending & running & ~loss;
    assign start_test = slot_decide & ~replay_pending & running & more_to_send & window_open & ~loss & (~first_pending | drain_expired);

    always @(posedge clk) begin
        if (rst | start | ~running) begin
            replay_pending <= 1'b0;
        end else if (replay_request) begin
            replay_pending <= 1'b1;
        end else if (start_replay) begin
            replay_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (replay_request)
            replay_number <= replay_seq;
    end

    always @(posedge clk) begin
        if (rst | start)
            next_seq <= 8'd0;
        else if (start_test)
            next_seq <= next_seq + 8'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            sent_test <= 1'b0;
            sent_replay <= 1'b0;
        end else begin
            sent_test <= start_test;
            sent_replay <= start_replay;
        end
    end

    // Flip choice
    assign flip_phase_next = flip_phase + 16'd1;
    assign flip_every_hit = (flip_every != 16'd0) & (flip_phase_next == flip_every);
    assign flip_this = flip_once_pending | flip_every_hit;

    always @(posedge clk) begin
        if (rst | start)
            flip_phase <= 16'd0;
        else if (start_test)
            flip_phase <= flip_every_hit ? 16'd0 : flip_phase_next;
    end

    always @(posedge clk) begin
        if (rst | start)
            flip_number <= 4'd0;
        else if (start_test & flip_this)
            flip_number <= flip_number + 4'd1;
    end

    always @(posedge clk) begin
        if (rst)
            flip_once_pending <= 1'b0;
        else if (flip_once)
            flip_once_pending <= 1'b1;
        else if (start_test)
            flip_once_pending <= 1'b0;
    end

    // Stage 0: beat counter of the flit; the pattern table is read for the beat about to enter
    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s0_test <= 1'b0;
            s0_flip <= 1'b0;
            s0_beat <= 2'd0;
        end else if (start_test | start_replay) begin
            s0_valid <= 1'b1;
            s0_test <= start_test;
            s0_flip <= start_test & flip_this;
            s0_beat <= 2'd0;
        end else if (s0_valid & (s0_beat != 2'd3)) begin
            s0_beat <= s0_beat + 2'd1;
        end else begin
            s0_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_test) begin
            s0_seq <= next_seq;
            s0_flip_number <= flip_number;
        end else if (start_replay) begin
            s0_seq <= replay_number;
        end
    end

    assign test_beat_next = start_test | s0_valid & s0_test & (s0_beat != 2'd3);
    assign table_length = (table_len == 7'd0 || table_len > 7'd64) ? 7'd64 : table_len;
    assign pattern_index_next = {1'b0, pattern_index} + 7'd1;

    always @(posedge clk) begin
        if (rst | start)
            pattern_index <= 6'd0;
        else if (test_beat_next)
            pattern_index <= (pattern_index_next == table_length) ? 6'd0 : pattern_index_next[5:0];
    end

    genvar g;
    generate
        for (g = 0; g < NUM_GEN; g = g + 1) begin : g_table_mode
            assign table_modes[g] = (gen_mode[2 * g + 1:2 * g] == 2'd2);
        end
    endgenerate

    assign any_table_mode = |table_modes;
    assign pattern_read = test_beat_next & any_table_mode;

    // Generators, one word per test beat in stage 0
    assign generate_advance = s0_valid & s0_test;

    generate
        for (g = 0; g < NUM_GEN; g = g + 1) begin : g_gen
            cte_patgen #(
                .INDEX(g)
            ) u_patgen (
                .clk(clk),
                .rst(rst),
                .mode(gen_mode[2 * g + 1:2 * g]),
                .seed(gen_seed[31 * g + 30:31 * g]),
                .load(start),
                .advance(generate_advance),
                .table_word(pattern_word),
                .out_data(gen_data[512 * g + 511:512 * g])
            );
        end
    endgenerate

    // Flip-mask table read for a flipped beat
    assign flip_read = s0_valid & s0_test & s0_flip;
    assign flip_index = {s0_flip_number, s0_beat};

    // Lane selects and header for the beat in stage 0
    assign header_type = s0_test ? 2'b01 : 2'b10;

    always @(posedge clk) begin
        for (select_gen = 0; select_gen < NUM_GEN; select_gen = select_gen + 1) begin
            lane_select[select_gen] <= s0_valid & s0_test & (slot_generator(slot_map, {s0_beat, 2'b00} - 4'd1) == select_gen[2:0]);
            lane_select[NUM_GEN + select_gen] <= s0_valid & s0_test & (slot_generator(slot_map, {s0_beat, 2'b00}) == select_gen[2:0]);
            lane_select[2 * NUM_GEN + select_gen] <= s0_valid & s0_test & (slot_generator(slot_map, {s0_beat, 2'b01}) == select_gen[2:0]);
            lane_select[3 * NUM_GEN + select_gen] <= s0_valid & s0_test & (slot_generator(slot_map, {s0_beat, 2'b10}) == select_gen[2:0]);
            lane_select[4 * NUM_GEN + select_gen] <= s0_valid & s0_test & (slot_generator(slot_map, {s0_beat, 2'b11}) == select_gen[2:0]);
        end
    end

    always @(posedge clk) begin
        header_lanes <= {header_type, run_tag, s0_seq} & {16{s0_valid & (s0_beat == 2'd0)}};
    end

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s1_test <= s0_test;
        s1_flip <= s0_flip;
        s1_beat <= s0_beat;
        s1_seq <= s0_seq[6:0];
        s2_beat <= s1_beat;
        s3_beat <= s2_beat;
        s4_beat <= s3_beat;
    end

    // Stage 1: slot assembly from the generator words
    always @(*) begin
        beat_assembled = {512{1'b0}};
        for (lane = 0; lane < 64; lane = lane + 1) begin
            for (gen = 0; gen < NUM_GEN; gen = gen + 1) begin
                beat_assembled[8 * lane +: 8] = beat_assembled[8 * lane +: 8] | gen_data[512 * gen + 8 * lane +: 8] & {8{lane_select[NUM_GEN * lane_group(lane) + gen]}};
            end
        end
        beat_assembled[15:0] = beat_assembled[15:0] | header_lanes;
    end

    // Flips reach bytes 2 to 241 only
    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_flip_lane
            if (j < 2) begin : g_head
                assign lane_flip_mask[8 * j + 7:8 * j] = {8{s1_flip & (s1_beat != 2'd0)}};
            end else if (j < 50) begin : g_body
                assign lane_flip_mask[8 * j + 7:8 * j] = {8{s1_flip}};
            end else begin : g_tail
                assign lane_flip_mask[8 * j + 7:8 * j] = {8{s1_flip & (s1_beat != 2'd3)}};
            end
        end
    endgenerate

    // Beat registers, clocked only while a flit is in the pipeline
    cte_clk_gate u_build_gate (
        .clk(clk),
        .enable(s1_valid | s2_valid | s3_valid),
        .test_enable(scan_en),
        .gated_clk(build_clk)
    );

    always @(posedge build_clk) begin
        beat_unflipped <= beat_assembled;
        beat_sent <= beat_assembled ^ flip_word & lane_flip_mask;
        beat_flipped <= beat_sent;
        beat_out <= beat_flipped;
    end

    // History gets the unflipped half flit: the odd beat from the assembly, the even one from its register
    assign history_write = s1_valid & s1_test & s1_beat[0];
    assign history_half = s1_beat[1];
    assign history_seq = s1_seq;
    assign history_data = {beat_assembled, beat_unflipped};

    // Stage 2: CRC. The flip is applied ahead of the stage-2 register, so the CRC's XOR tree starts at a flop.

    // in_last masks beat 3 in front of the CRC unit's XOR tree, so it comes straight from a flop
    always @(posedge clk) begin
        if (rst)
            s2_last <= 1'b0;
        else
            s2_last <= s1_valid & (s1_beat == 2'd3);
    end

    cte_crc64 u_crc (
        .clk(clk),
        .in_valid(s2_valid),
        .in_first(s2_valid & (s2_beat == 2'd0)),
        .in_last(s2_last),
        .in_data(beat_sent),
        .out_valid(crc_valid),
        .out_crc(crc_value)
    );

    // Stage 4: CRC into bytes 242 to 249 of beat 3, whose lanes 50 to 63 are still zero
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_crc_byte
            assign test_data[407 + 8 * k:400 + 8 * k] = beat_out[407 + 8 * k:400 + 8 * k] | crc_value[63 - 8 * k:56 - 8 * k] & {8{crc_valid}};
        end
    endgenerate

    assign test_data[399:0] = beat_out[399:0];
    assign test_data[511:464] = beat_out[511:464];
    assign test_valid = s4_valid;
    assign test_sof = s4_valid & (s4_beat == 2'd0);

    // Drain counter
    assign drain_restart = rst | test_request & ~test_request_seen | test_select & s4_valid | run_end | loss;
    assign drain_expired = (drain_count >= drain);

    always @(posedge clk) begin
        test_request_seen <= ~rst & test_request;
    end

    always @(posedge clk) begin
        if (drain_restart)
            drain_count <= 16'd0;
        else if (~drain_expired)
            drain_count <= drain_count + 16'd1;
    end

    // Mode handover. The mux turns to test once ll_tx_ready is low and the last mission beat has left the edge and
    // mid-die stages; it turns back once the run has ended and the pipeline is empty.
    assign core_test = test_request | running;
    assign build_idle = ~(s0_valid | s1_valid | s2_valid | s3_valid | s4_valid);

    always @(posedge clk) begin
        if (rst)
            test_select <= 1'b0;
        else if (test_select)
            test_select <= core_test | ~build_idle;
        else
            test_select <= core_test & ~ll_tx_ready & ~pass_edge_valid & ~pass_mid_valid;
    end

    // ll_tx_ready falls after an accepted beat 3, or at once between flits
    assign accept = ll_tx_valid & ll_tx_ready;
    assign accept_first = accept & ll_tx_sof;
    assign accept_last = accept & ~ll_tx_sof & tx_in_flit & (tx_beat == 2'd3);

    always @(posedge clk) begin
        if (port_rst) begin
            tx_in_flit <= 1'b0;
            tx_beat <= 2'd0;
        end else if (accept_first) begin
            tx_in_flit <= 1'b1;
            tx_beat <= 2'd1;
        end else if (accept & tx_in_flit) begin
            tx_in_flit <= (tx_beat != 2'd3);
            tx_beat <= tx_beat + 2'd1;
        end
    end

    always @(posedge clk or posedge port_rst) begin
        if (port_rst)
            ll_tx_ready <= 1'b0;
        else if (ll_tx_ready)
            ll_tx_ready <= ~(core_test & (~tx_in_flit & ~accept_first | accept_last));
        else
            ll_tx_ready <= ~rst & ~core_test & ~test_select;
    end

endmodule
