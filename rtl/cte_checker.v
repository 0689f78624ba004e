// Receive side. At each flit start in the edge register it decides whether the flit goes to ll_rx, to the checker or
// is dropped. A checked flit reads its history entry from the sequence number in beat 0 (half 0 in the next read
// slot, half 1 two cycles later), runs through the CRC unit and the comparator, and gets its verdict six cycles after
// beat 0 left the edge register, straight into the evt_* registers. The retire pointer, the window check, replay
// requests and the return timer live here too.
module cte_checker (
    input clk,
    input rst,
    input port_rst,
    input scan_en,
    input read_slot,
    input edge_valid,
    input edge_sof,
    input [511:0] edge_data,
    input core_test,
    input drain_expired,
    input running,
    input start,
    input [5:0] run_tag,
    input [7:0] next_seq,
    input [15:0] timer_limit,
    input [3:0] retry_limit,
    output history_read,
    output history_half,
    output [6:0] history_seq,
    input [1023:0] history_data,
    output reg to_link,
    output reg rx_test,
    output reg rx_open,
    output drain_drop,
    output reg [7:0] retire,
    output reg [7:0] outstanding,
    output reg replay_request,
    output reg [7:0] replay_seq,
    output reg loss,
    output [7:0] loss_amount,
    output [7:0] outstanding_now,
    output reg timer_expired,
    output reg evt_valid,
    output reg [7:0] evt_seq,
    output reg [14:0] evt_mask,
    output reg evt_crc_err,
    output reg [1:0] evt_kind,
    output reg [5:0] record_tag,
    output reg record_other_type,
    output capture_write,
    output [1:0] capture_beat,
    output [511:0] capture_data,
    output capture_commit
);

    reg edge_in_flit;
    reg [1:0] edge_beat;
    reg flit_checked;
    reg check_last;

    reg [6:1] stage;
    reg first_read_late;
    reg [1:0] first_read_delay;
    reg [6:0] read_seq;

    reg [7:0] verdict_seq;
    reg [5:0] verdict_tag;
    reg type_ok;
    reg tag_ok;
    reg [7:0] seq_distance;
    reg in_window;
    reg in_order;
    reg crc_error;
    reg loss_delayed;

    reg replay_outstanding;
    reg [15:0] timer_count;
    reg [4:0] retry_count;
    reg loss_pending;
    reg [7:0] loss_seq;

    wire edge_first;
    wire edge_next;
    wire link_open;
    wire check_first;
    wire check_valid;
    wire first_read_now;
    wire second_read_now;
    wire align_enable;
    wire crc_valid;
    wire [63:0] crc_value;
    wire [63:0] received_crc;
    wire [14:0] slot_mask;

    wire verdict;
    wire compared;
    wire advance;
    wire gap;
    wire failed;
    wire replay_trigger;
    wire [1:0] verdict_kind;
    wire loss_emit;

    wire timer_active;
    wire timer_due;
    wire expiry;
    wire loss_now;
    wire timer_retry;

    // Flit framing in the edge register
    assign edge_first = edge_valid & edge_sof;
    assign edge_next = edge_valid & ~edge_sof & edge_in_flit;

    always @(posedge clk) begin
        if (rst) begin
            edge_in_flit <= 1'b0;
            edge_beat <= 2'd0;
            flit_checked <= 1'b0;
        end else if (edge_first) begin
            edge_in_flit <= 1'b1;
            edge_beat <= 2'd1;
            flit_checked <= core_test;
        end else if (edge_next) begin
            edge_in_flit <= (edge_beat != 2'd3);
            edge_beat <= edge_beat + 2'd1;
        end
    end

    // Routing of each flit
    assign link_open = rx_open | drain_expired;
    assign drain_drop = edge_first & ~core_test & ~link_open;

    always @(posedge clk) begin
        to_link <= ~rst & edge_first & ~core_test & link_open;
    end

    always @(posedge clk) begin
        if (rst | core_test)
            rx_open <= 1'b0;
        else if (edge_first & drain_expired)
            rx_open <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            rx_test <= 1'b0;
        else if (edge_first | ~edge_in_flit)
            rx_test <= core_test;
    end

    // Checked beats. stage[k] is high k cycles after a checked beat 0 was in the edge register.
    assign check_first = edge_first & core_test;
    assign check_valid = check_first | edge_next & flit_checked;

    // The CRC unit masks beat 3 with in_last in front of its XOR tree, so in_last comes straight from a flop: set
    // when beat 2 of a checked flit is in the edge register, as beat 3 follows without a gap.
    always @(posedge clk) begin
        if (rst)
            check_last <= 1'b0;
        else
            check_last <= edge_next & flit_checked & (edge_beat == 2'd2);
    end

    always @(posedge clk) begin
        if (rst)
            stage <= 6'd0;
        else
            stage <= {stage[5:1], check_first};
    end

    // History reads. The address comes from beat 0 itself in an odd cycle, else from read_seq one cycle later.
    assign first_read_now = check_first & read_slot | first_read_late;
    assign second_read_now = first_read_delay[1];

    always @(posedge clk) begin
        if (rst) begin
            first_read_late <= 1'b0;
            first_read_delay <= 2'd0;
        end else begin
            first_read_late <= check_first & ~read_slot;
            first_read_delay <= {first_read_delay[0], first_read_now};
        end
    end

    always @(posedge clk) begin
        if (check_first)
            read_seq <= edge_data[6:0];
    end

    assign history_read = first_read_now | second_read_now;
    assign history_half = second_read_now;
    assign history_seq = (check_first & read_slot) ? edge_data[6:0] : read_seq;

    // CRC check
    cte_crc64 u_crc (
        .clk(clk),
        .in_valid(check_valid),
        .in_first(check_first),
        .in_last(check_last),
        .in_data(edge_data),
        .out_valid(crc_valid),
        .out_crc(crc_value)
    );

    // Compare
    assign align_enable = check_first | (|stage[5:1]);

    cte_compare u_compare (
        .clk(clk),
        .scan_en(scan_en),
        .shift_enable(align_enable),
        .beat_data(edge_data),
        .history_data(history_data),
        .low_strobe(stage[3]),
        .high_strobe(stage[5]),
        .align_stage3(capture_data),
        .crc_field(received_crc),
        .slot_mask(slot_mask)
    );

    always @(posedge clk) begin
        if (crc_valid)
            crc_error <= (crc_value != received_crc);
    end

    // Header, taken from beat 0 in the last alignment register
    always @(posedge clk) begin
        if (stage[3]) begin
            verdict_seq <= capture_data[7:0];
            verdict_tag <= capture_data[13:8];
            type_ok <= (capture_data[15:14] == 2'b01);
            tag_ok <= (capture_data[13:8] == run_tag);
        end
    end

    // Window check. seq_distance is (seq - R - 1) mod 256. A window computed before a loss moved R is dropped, and so
    // is one loaded while the run's last expiry is decided, so that a flit is never retired and lost in one run.
    always @(posedge clk) begin
        if (stage[4])
            seq_distance <= verdict_seq + ~retire;
    end

    always @(posedge clk) begin
        if (rst | loss_now | loss | loss_delayed)
            in_window <= 1'b0;
        else if (stage[5])
            in_window <= (seq_distance < outstanding);
    end

    always @(posedge clk) begin
        if (stage[5])
            in_order <= (seq_distance == 8'd0);
    end

    // Verdict
    assign verdict = stage[6];
    assign compared = ~crc_error & type_ok & tag_ok & in_window;
    assign advance = verdict & compared & in_order;
    assign gap = verdict & compared & ~in_order;
    assign failed = crc_error | compared & (|slot_mask);
    assign replay_trigger = (verdict & crc_error | gap) & running & ~replay_outstanding;
    assign capture_commit = verdict & failed;

    assign verdict_kind = crc_error ? 2'd0 : ~type_ok ? 2'd2 : ~tag_ok ? 2'd2 : ~in_window ? 2'd1 : 2'd0;

    assign loss_emit = loss_pending & ~verdict;

    always @(posedge clk or posedge port_rst) begin
        if (port_rst)
            evt_valid <= 1'b0;
        else
            evt_valid <= verdict | loss_emit;
    end

    // Record fields are zero without a record
    always @(posedge clk) begin
        evt_seq <= verdict ? verdict_seq : loss_seq & {8{loss_emit}};
        evt_mask <= slot_mask & {15{verdict & compared}};
        evt_crc_err <= verdict & crc_error;
        evt_kind <= verdict ? verdict_kind : {2{loss_emit}};
        record_tag <= verdict ? verdict_tag : run_tag;
        record_other_type <= ~type_ok;
    end

    // Capture of beats 0 to 3 from the last alignment register
    assign capture_write = |stage[6:3];
    assign capture_beat = {stage[5] | stage[6], stage[4] | stage[6]};

    // Retire pointer and outstanding flits
    always @(posedge clk) begin
        if (rst | start)
            retire <= 8'hFF;
        else if (loss)
            retire <= next_seq - 8'd1;
        else if (advance)
            retire <= retire + 8'd1;
    end

    always @(posedge clk) begin
        if (rst)
            outstanding <= 8'd0;
        else
            outstanding <= next_seq + ~retire;
    end

    // Return timer. The count starts at 1, so a limit of 0 expires after 65536 cycles.
    assign timer_active = (outstanding != 8'd0) & running;
    assign timer_due = timer_active & (timer_count == timer_limit);
    assign expiry = timer_due & ~advance & ~loss & ~loss_pending;
    assign loss_now = expiry & (retry_count == {1'b0, retry_limit});
    assign timer_retry = expiry & ~loss_now;

    always @(posedge clk) begin
        if (rst | start | advance | ~timer_active | timer_due)
            timer_count <= 16'd1;
        else
            timer_count <= timer_count + 16'd1;
    end

    always @(posedge clk) begin
        if (rst | start | advance)
            retry_count <= 5'd0;
        else if (timer_retry)
            retry_count <= retry_count + 5'd1;
    end

    always @(posedge clk) begin
        if (rst | start | advance)
            replay_outstanding <= 1'b0;
        else if (replay_trigger | timer_retry)
            replay_outstanding <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            replay_request <= 1'b0;
            timer_expired <= 1'b0;
            loss <= 1'b0;
            loss_delayed <= 1'b0;
        end else begin
            replay_request <= replay_trigger | timer_retry;
            timer_expired <= expiry;
            loss <= loss_now;
            loss_delayed <= loss;
        end
    end

    always @(posedge clk) begin
        if (replay_trigger | timer_retry)
            replay_seq <= retire + 8'd1;
    end

    // Loss record, sent on evt_* in the first cycle without a verdict. loss_amount is counted in LOST in the cycle
    // of loss, before R moves.
    assign outstanding_now = next_seq + ~retire;
    assign loss_amount = outstanding_now;

    always @(posedge clk) begin
        if (rst | start)
            loss_pending <= 1'b0;
        else if (loss)
            loss_pending <= 1'b1;
        else if (loss_emit)
            loss_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            loss_seq <= 8'd0;
        else if (loss)
            loss_seq <= retire + 8'd1;
    end

endmodule
