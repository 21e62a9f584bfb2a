// ============================================================================
// pipe.v
// Boundary pipeline register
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
