// Counters, error log and failing-flit capture. Every record on evt_* is counted in the cycle after it, and a
// miscompare, CRC error, out-of-window flit or loss is written to the log (512 entries over two macros). Each beat
// of a checked flit is written to the capture slot cap_count, and a failing verdict commits the slot before the next
// flit's beat 0 arrives, so one scratch slot serves. APB reads of the log take a cycle without a log write.
module cte_logger (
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
    output counter_read_done,
    output [31:0] counter_read_data,
    output [31:0] sent_count,
    output reg [9:0] log_count,
    output reg [6:0] cap_count,
    input log_read,
    input [8:0] log_index,
    output log_read_done,
    output [31:0] log_read_low,
    output reg [31:0] log_read_high,
    input cap_read,
    input [11:0] cap_addr,
    output cap_read_done,
    output [31:0] cap_read_data
);

    // Counter numbers follow the register map from 0x080; 15 is LOG_LOST and 16 to 30 are SLOT_ERR
    localparam [31:0] TEST_COUNTERS = 32'h7FFF_87FF;
    localparam SENT_COUNTER = 0;
    localparam LOST_COUNTER = 10;

    wire rx_record;
    wire checked_clean;
    wire good;
    wire miscompare;
    wire crc_failed;
    wire out_of_window;
    wire other_tag;
    wire other_type;
    wire loss_record;
    wire log_entry;
    wire log_full;
    wire log_write;
    wire [1:0] log_kind;
    wire [63:0] log_word;
    wire [127:0] log_bank_data;
    wire log_read_now;
    wire log_read_clk;
    wire cap_full;
    wire capture_now;
    wire cap_read_now;
    wire [7:0] cap_address;
    wire [511:0] cap_bank_data;
    wire [30:0] count_step;
    wire [1023:0] counter_bus;
    wire [32:0] lost_sum;
    wire any_clear;
    wire [31:0] carry_candidates;
    wire [31:0] carry_pending;
    wire [31:0] bank_value;
    wire [27:0] carry_sum;
    wire [27:0] upper_next;

    reg [31:0] run_cycle;
    reg log_read_pending;
    reg log_read_issued;
    reg log_read_bank;
    reg cap_read_pending;
    reg cap_read_issued;
    reg cap_read_ready;
    reg [31:0] cap_read_word;
    reg [15:0] cap_read_select;
    reg [31:0] lost_value;
    reg [31:0] sent_value;
    reg [4:0] carry_first;
    reg carry_go;
    reg carry_write;
    reg [4:0] bank_index;
    reg [27:0] carry_value;
    reg [4:0] carry_target;
    reg counter_read_pending;
    reg [31:0] cap_word;

    integer pending_number;
    integer word;

    // Record decode
    assign rx_record = evt_valid & (evt_kind != 2'd3);
    assign checked_clean = evt_valid & (evt_kind == 2'd0) & ~evt_crc_err;
    assign good = checked_clean & ~(|evt_mask);
    assign miscompare = checked_clean & (|evt_mask);
    assign crc_failed = evt_valid & (evt_kind == 2'd0) & evt_crc_err;
    assign out_of_window = evt_valid & (evt_kind == 2'd1);
    assign other_tag = evt_valid & (evt_kind == 2'd2) & ~record_other_type;
    assign other_type = evt_valid & (evt_kind == 2'd2) & record_other_type;
    assign loss_record = evt_valid & (evt_kind == 2'd3);

    assign log_entry = miscompare | crc_failed | out_of_window | loss_record;
    assign log_full = log_count[9];
    assign log_write = log_entry & ~log_full;

    // Counter steps
    assign count_step[0] = sent_test;
    assign count_step[1] = sent_replay;
    assign count_step[2] = rx_record;
    assign count_step[3] = good;
    assign count_step[4] = miscompare;
    assign count_step[5] = crc_failed;
    assign count_step[6] = out_of_window;
    assign count_step[7] = other_tag;
    assign count_step[8] = other_type;
    assign count_step[9] = timer_expired;
    assign count_step[10] = loss;
    assign count_step[11] = link_rx_drop;
    assign count_step[12] = drain_drop;
    assign count_step[13] = link_tx_flit;
    assign count_step[14] = link_rx_flit;
    assign count_step[15] = log_entry & log_full;
    assign count_step[30:16] = evt_mask & {15{miscompare}};

    // TX_FLITS, which the builder compares with FLIT_COUNT, and LOST are plain 32-bit counters
    always @(posedge clk) begin
        if (rst | clear | start)
            sent_value <= 32'd0;
        else
            sent_value <= sent_value + {31'd0, count_step[SENT_COUNTER] & ~(&sent_value)};
    end

    assign lost_sum = {1'b0, lost_value} + {25'd0, loss_amount};

    always @(posedge clk) begin
        if (rst | clear | start)
            lost_value <= 32'd0;
        else if (count_step[LOST_COUNTER])
            lost_value <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];
    end

    assign sent_count = sent_value;

    // Every other counter has a 4-bit prescaler and borrows one shared incrementer for its upper 28 bits when the
    // prescaler wraps. A counter steps at most once in four cycles, so a wrap waits far less than the 64 cycles
    // before the same counter can wrap again. A carry takes three cycles: choose a pending counter, read its upper
    // bits through the bank mux, write them back plus one. No carry is chosen in the cycle of a start or clear, and
    // one in its read or write cycle is dropped and leaves the counter pending again, unless the counter itself was
    // cleared.
    assign any_clear = rst | clear | start;
    assign carry_candidates = carry_pending & ~({32{carry_go}} & (32'd1 << bank_index));
    assign bank_value = counter_bus[32 * bank_index +: 32];
    assign carry_sum = carry_value + 28'd1;
    assign upper_next = carry_sum & {28{carry_write & ~any_clear}};

    always @(*) begin
        carry_first = 5'd0;
        for (pending_number = 30; pending_number >= 0; pending_number = pending_number - 1) begin
            if (carry_candidates[pending_number])
                carry_first = pending_number[4:0];
        end
    end

    // The bank mux is steered by a register: the chosen carry when there is one, else the register read's counter
    always @(posedge clk) begin
        bank_index <= (|carry_candidates) ? carry_first : counter_index;
    end

    always @(posedge clk) begin
        if (rst) begin
            carry_go <= 1'b0;
            carry_write <= 1'b0;
        end else begin
            carry_go <= |carry_candidates & ~any_clear;
            carry_write <= carry_go & ~any_clear;
        end
    end

    always @(posedge clk) begin
        if (carry_go) begin
            carry_value <= bank_value[31:4];
            carry_target <= bank_index;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 31; i = i + 1) begin : g_counter
            if (i == SENT_COUNTER) begin : g_sent
                assign counter_bus[32 * i + 31:32 * i] = sent_value;
                assign carry_pending[i] = 1'b0;
            end else if (i == LOST_COUNTER) begin : g_lost
                assign counter_bus[32 * i + 31:32 * i] = lost_value;
                assign carry_pending[i] = 1'b0;
            end else begin : g_bank
                reg [3:0] low;
                reg [27:0] high;
                reg pending;
                reg high_full;

                wire cleared;
                wire served;
                wire written;
                wire dropped;
                wire step;
                wire upper_clk;

                assign cleared = rst | clear | start & TEST_COUNTERS[i];
                assign served = carry_go & ~any_clear & (bank_index == i);
                assign written = carry_write & ~any_clear & (carry_target == i);
                assign dropped = carry_write & any_clear & (carry_target == i);
                assign step = count_step[i] & ~(high_full & (&low));

                always @(posedge clk) begin
                    if (cleared) begin
                        low <= 4'd0;
                        pending <= 1'b0;
                        high_full <= 1'b0;
                    end else begin
                        low <= low + {3'd0, step};
                        if (step & (&low) | dropped)
                            pending <= 1'b1;
                        else if (served)
                            pending <= 1'b0;
                        if (written)
                            high_full <= &carry_sum;
                    end
                end

                cte_clk_gate u_upper_gate (
                    .clk(clk),
                    .enable(cleared | written),
                    .test_enable(scan_en),
                    .gated_clk(upper_clk)
                );

                always @(posedge upper_clk) begin
                    high <= upper_next;
                end

                assign counter_bus[32 * i + 31:32 * i] = {high, low};
                assign carry_pending[i] = pending;
            end
        end
    endgenerate

    assign counter_bus[1023:992] = 32'd0;
    assign carry_pending[31] = 1'b0;

    // Register reads of a counter wait for a cycle without a carry and for the counter's own carry to be done. The
    // value goes straight into the response register.
    assign counter_read_done = counter_read_pending & ~carry_go & ~carry_write & ~carry_pending[counter_index];
    assign counter_read_data = bank_value;

    always @(posedge clk) begin
        if (rst)
            counter_read_pending <= 1'b0;
        else
            counter_read_pending <= counter_read | counter_read_pending & ~counter_read_done;
    end

    // Log
    always @(posedge clk) begin
        if (rst | start)
            run_cycle <= {31'd0, start};
        else
            run_cycle <= run_cycle + 32'd1;
    end

    assign log_kind = miscompare ? 2'd0 : crc_failed ? 2'd1 : out_of_window ? 2'd2 : 2'd3;
    assign log_word = {log_kind, record_tag, evt_seq, evt_mask, 1'b0, run_cycle};

    always @(posedge clk) begin
        if (rst | start)
            log_count <= 10'd0;
        else if (log_write)
            log_count <= log_count + 10'd1;
    end

    assign log_read_now = log_read_pending & ~log_write;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_log_bank
            cte_sram_256x64 u_sram (
                .clk(clk),
                .ce(log_write & (log_count[8] == b) | log_read_now & (log_index[8] == b)),
                .we(log_write),
                .addr(log_write ? log_count[7:0] : log_index[7:0]),
                .wdata(log_word),
                .rdata(log_bank_data[64 * b + 63:64 * b])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            log_read_pending <= 1'b0;
            log_read_issued <= 1'b0;
        end else begin
            log_read_pending <= log_read | log_read_pending & ~log_read_now;
            log_read_issued <= log_read_now;
        end
    end

    always @(posedge clk) begin
        if (log_read_now)
            log_read_bank <= log_index[8];
    end

    // The low word goes straight into the response register, the high word is held for LOG_DATA_HI
    assign log_read_done = log_read_issued;
    assign log_read_low = log_read_bank ? log_bank_data[95:64] : log_bank_data[31:0];

    cte_clk_gate u_log_high_gate (
        .clk(clk),
        .enable(log_read_issued),
        .test_enable(scan_en),
        .gated_clk(log_read_clk)
    );

    always @(posedge log_read_clk) begin
        log_read_high <= log_read_bank ? log_bank_data[127:96] : log_bank_data[63:32];
    end

    // Capture
    assign cap_full = cap_count[6];
    assign capture_now = capture_write & running & ~cap_full;
    assign cap_read_now = cap_read_pending & ~capture_now;
    assign cap_address = capture_now ? {cap_count[5:0], capture_beat} : cap_addr[11:4];

    always @(posedge clk) begin
        if (rst | start)
            cap_count <= 7'd0;
        else if (capture_commit & running & ~cap_full)
            cap_count <= cap_count + 7'd1;
    end

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_cap_bank
            cte_sram_256x128 u_sram (
                .clk(clk),
                .ce(capture_now | cap_read_now & (cap_addr[3:2] == c)),
                .we(capture_now),
                .addr(cap_address),
                .wdata(capture_data[128 * c + 127:128 * c]),
                .rdata(cap_bank_data[128 * c + 127:128 * c])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            cap_read_pending <= 1'b0;
            cap_read_issued <= 1'b0;
        end else begin
            cap_read_pending <= cap_read | cap_read_pending & ~cap_read_now;
            cap_read_issued <= cap_read_now;
        end
    end

    always @(posedge clk) begin
        if (cap_read_now)
            cap_read_select <= 16'd1 << cap_addr[3:0];
    end

    // The word is picked from the one macro that was read and registered here, a cycle ahead of the response
    // register, because the capture macros and the register block sit at opposite ends of the die.
    always @(*) begin
        cap_word = 32'd0;
        for (word = 0; word < 16; word = word + 1) begin
            cap_word = cap_word | cap_bank_data[32 * word +: 32] & {32{cap_read_select[word]}};
        end
    end

    always @(posedge clk) begin
        if (rst)
            cap_read_ready <= 1'b0;
        else
            cap_read_ready <= cap_read_issued;
    end

    always @(posedge clk) begin
        if (cap_read_issued)
            cap_read_word <= cap_word;
    end

    assign cap_read_done = cap_read_ready;
    assign cap_read_data = cap_read_word;

endmodule
