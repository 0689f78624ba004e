// APB3 slave on pclk. ID and TAG are answered here without wait states. Every other access is passed to the core
// by a four-phase handshake: the request data registers are loaded in the setup phase, the request rises once the
// previous acknowledge has fallen, and the access completes when the synchronized acknowledge is seen. While the
// core is in reset an access completes at once with pslverr.
module cte_apb #(
    parameter NUM_GEN = 4
) (
    input clk,
    input presetn,
    input [11:0] paddr,
    input psel,
    input penable,
    input pwrite,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    input core_rst,
    output reg request,
    output reg [9:0] request_addr,
    output reg request_write,
    output reg [31:0] request_wdata,
    output reg [5:0] request_tag,
    input acknowledge,
    input [31:0] response_rdata,
    input response_error,
    input response_started
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] HOLD = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] DONE = 2'd3;

    localparam [31:0] ID_VALUE = {24'h435445, 4'd1, NUM_GEN[3:0]};

    wire presetn_synced;
    wire apb_rst;
    wire core_in_reset;
    wire ack_synced;
    wire setup;
    wire local_access;

    reg [1:0] state;
    reg [5:0] run_tag;
    reg ack_seen;
    reg [31:0] read_data;
    reg ready;
    reg error;

    // Synchronizers
    cte_sync #(
        .STAGES(2)
    ) u_presetn_sync (
        .clk(clk),
        .d(presetn),
        .q(presetn_synced)
    );

    cte_sync #(
        .STAGES(2)
    ) u_core_rst_status_sync (
        .clk(clk),
        .d(core_rst),
        .q(core_in_reset)
    );

    cte_sync #(
        .STAGES(2)
    ) u_ack_sync (
        .clk(clk),
        .d(acknowledge),
        .q(ack_synced)
    );

    assign apb_rst = ~presetn_synced;

    // Transfer
    // An access is taken from its setup phase, or from its access phase when the setup phase fell in the two cycles
    // in which the presetn synchronizer still held the APB side in reset.
    assign setup = psel;
    assign local_access = (paddr[11:2] == 10'd0) | (paddr[11:2] == 10'd3);

    always @(posedge clk) begin
        if (apb_rst) begin
            state <= IDLE;
            request <= 1'b0;
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (setup & local_access) begin
                        read_data <= pwrite ? 32'd0 : paddr[3] ? {26'd0, run_tag} : ID_VALUE;
                        error <= 1'b0;
                        ready <= 1'b1;
                        state <= DONE;
                    end else if (setup & core_in_reset) begin
                        read_data <= 32'd0;
                        error <= 1'b1;
                        ready <= 1'b1;
                        state <= DONE;
                    end else if (setup) begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (core_in_reset) begin
                        read_data <= 32'd0;
                        error <= 1'b1;
                        ready <= 1'b1;
                        state <= DONE;
                    end else if (~ack_synced) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_in_reset) begin
                        request <= 1'b0;
                        read_data <= 32'd0;
                        error <= 1'b1;
                        ready <= 1'b1;
                        state <= DONE;
                    end else if (ack_synced) begin
                        request <= 1'b0;
                        read_data <= response_rdata;
                        error <= response_error;
                        ready <= 1'b1;
                        state <= DONE;
                    end
                end
                default: begin
                    read_data <= 32'd0;
                    error <= 1'b0;
                    ready <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Run tag
    // presetn clears the tag only while the core is in reset too. A run that a core reset ended may still have flits
    // in the loop, and a tag cleared by presetn alone would give the next run that old run's tag. The tag follows
    // every start that the core acknowledges, also one whose access presetn abandoned, so ack_seen has no reset.
    always @(posedge clk) begin
        ack_seen <= ack_synced;
    end

    always @(posedge clk) begin
        if (apb_rst & core_in_reset)
            run_tag <= 6'd0;
        else if (ack_synced & ~ack_seen & response_started)
            run_tag <= run_tag + 6'd1;
    end

    // Request data, held from the setup phase until the access completes
    always @(posedge clk) begin
        if ((state == IDLE) & setup) begin
            request_addr <= paddr[11:2];
            request_write <= pwrite;
            request_wdata <= pwdata;
            request_tag <= run_tag + 6'd1;
        end
    end

    // Outputs are forced low from the second edge after presetn falls, one cycle before the registers clear
    assign prdata = read_data & {32{presetn_synced}};
    assign pready = ready & presetn_synced;
    assign pslverr = error & presetn_synced;

endmodule
