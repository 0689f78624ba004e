// Pass-through of one 512-bit stream in three register stages: edge, mid-die and far edge. The far-edge register
// is the port register, with the test-mode mux in front of it. A flit is let through whole or not at all: its beat 0
// passes only with flit_enable and the registered start_ready, and beats 1 to 3 follow it. A beat outside a flit is
// dropped here.
module cte_pass (
    input clk,
    input pass_rst,
    input port_rst,
    input in_valid,
    input in_sof,
    input [511:0] in_data,
    input in_enable,
    input start_ready,
    input flit_enable,
    input test_select,
    input test_valid,
    input test_sof,
    input [511:0] test_data,
    output reg edge_valid,
    output reg edge_sof,
    output reg [511:0] edge_data,
    output reg mid_valid,
    output flit_started,
    output flit_refused,
    output reg out_valid,
    output reg out_sof,
    output reg [511:0] out_data
);

    reg mid_sof;
    reg [511:0] mid_data;
    reg ready_seen;
    reg presenting;
    reg [1:0] present_beat;

    wire mid_first;
    wire start_allowed;
    wire mid_pass;

    // Edge stage
    always @(posedge clk) begin
        edge_valid <= ~pass_rst & in_valid & in_enable;
        edge_sof <= ~pass_rst & in_valid & in_enable & in_sof;
        edge_data <= in_data;
    end

    // Mid-die stage
    always @(posedge clk) begin
        mid_valid <= ~pass_rst & edge_valid;
        mid_sof <= ~pass_rst & edge_sof;
        mid_data <= edge_data;
    end

    // Flit permission
    always @(posedge clk) begin
        ready_seen <= start_ready;
    end

    assign mid_first = mid_valid & mid_sof;
    assign start_allowed = flit_enable & ready_seen;
    assign mid_pass = mid_first ? start_allowed : mid_valid & presenting;

    always @(posedge clk) begin
        if (pass_rst) begin
            presenting <= 1'b0;
            present_beat <= 2'd0;
        end else if (mid_first) begin
            presenting <= start_allowed;
            present_beat <= 2'd1;
        end else if (mid_valid & presenting) begin
            presenting <= (present_beat != 2'd3);
            present_beat <= present_beat + 2'd1;
        end
    end

    assign flit_started = ~test_select & mid_first & start_allowed;
    assign flit_refused = ~test_select & mid_first & flit_enable & ~ready_seen;

    // Port register, cleared at once by port_rst, which can rise while the core clock is stopped
    always @(posedge clk or posedge port_rst) begin
        if (port_rst) begin
            out_valid <= 1'b0;
            out_sof <= 1'b0;
        end else if (test_select) begin
            out_valid <= test_valid;
            out_sof <= test_sof;
        end else begin
            out_valid <= mid_pass;
            out_sof <= mid_first & start_allowed;
        end
    end

    always @(posedge clk) begin
        out_data <= test_select ? test_data : mid_data;
    end

endmodule
