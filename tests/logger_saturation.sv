// Formal harness for the saturation flags of the logger's event counters
module logger_saturation (
    input clk,
    input rst,
    input scan_en,
    input start,
    input clear,
    input running,
    input sent_test,
    input sent_replay,
    input timer_expired,
    input loss,
    input [7:0] loss_amount,
    input link_tx_flit,
    input link_rx_flit,
    input link_rx_drop,
    input drain_drop,
    input evt_valid,
    input [7:0] evt_seq,
    input [14:0] evt_mask,
    input evt_crc_err,
    input [1:0] evt_kind,
    input [5:0] record_tag,
    input record_other_type,
    input capture_write,
    input [1:0] capture_beat,
    input [511:0] capture_data,
    input capture_commit,
    input counter_read,
    input [4:0] counter_index,
    input log_read,
    input [8:0] log_index,
    input cap_read,
    input [11:0] cap_addr
);

    localparam LOST_COUNTER = 10;

    // Logger outputs, unobserved to keep the model small
    wire counter_read_done;
    wire [31:0] counter_read_data;
    wire [31:0] sent_count;
    wire [9:0] log_count;
    wire [6:0] cap_count;
    wire log_read_done;
    wire [31:0] log_read_low;
    wire [31:0] log_read_high;
    wire cap_read_done;
    wire [31:0] cap_read_data;

    cte_logger dut (.*);

    // Reset over the first two clock edges
    reg [1:0] reset_edges = 2'd0;

    always @(posedge clk) begin
        if (reset_edges != 2'd2)
            reset_edges <= reset_edges + 2'd1;
    end

    always @* begin
        if (reset_edges != 2'd2)
            assume (rst);
    end

    // The scan shift clocks every gated register, so the counters are only checked in functional mode.
    always @* begin
        assume (!scan_en);
    end

    // Banked counters
    genvar i;
    generate
        for (i = 1; i < 31; i = i + 1) begin : g_check
            if (i != LOST_COUNTER) begin : g_bank
                wire [27:0] high = dut.g_counter[i].g_bank.high;
                wire [3:0] low = dut.g_counter[i].g_bank.low;
                wire full = dut.g_counter[i].g_bank.high_full;
                wire refused = dut.count_step[i] & ~dut.g_counter[i].g_bank.step;

                always @* begin
                    if (reset_edges == 2'd2) begin
                        flag: assert (full == &high);
                        refusal: assert (!refused || {high, low} == 32'hFFFF_FFFF);
                    end
                end
            end
        end
    endgenerate

endmodule
