// ============================================================================
// pipe.v
// Boundary pipeline register and skid buffer
// ============================================================================

// Plain pipeline register without reset, for pulses and status words that
// cross the device between units.
module pipe_reg #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [W-1:0] d,
    output reg  [W-1:0] q
);
    always @(posedge clk)
        q <= d;
endmodule

// Two-entry skid buffer. Both the ready towards the source and the valid and
// data towards the sink leave flip-flops, so neither direction carries logic
// across the boundary.
module skid_buf #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [W-1:0] in_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [W-1:0] out_data
);
    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    reg         main_valid, spare_valid;
    reg [W-1:0] main_data, spare_data;

    always @(posedge clk or posedge reset)
        if (reset) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!main_valid || out_ready) begin
            main_valid  <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (!main_valid || out_ready)
            main_data <= spare_valid ? spare_data : in_data;
        if (!spare_valid)
            spare_data <= in_data;
    end

    assign in_ready  = !spare_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;
endmodule
