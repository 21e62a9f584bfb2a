// ============================================================================
// pipe_single.v
// Boundary registers with one flag copy
// ============================================================================

// The faulty flag register that the triplicated one replaces, with the same
// ports and register names, for showing that the flag upset tests catch a
// single flip-flop. All three outputs come from copy0, so an upset of copy0
// repeats or loses a word and the other two copies are never read.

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

module pipe_copies #(
    parameter W = 1
) (
    input  wire           clk,
    input  wire [2:0]     rst,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q
);
    reg [W-1:0] copy0;
    reg [W-1:0] copy1;
    reg [W-1:0] copy2;

    always @(posedge clk or posedge rst[0])
        if (rst[0])  copy0 <= {W{1'b0}};
        else         copy0 <= d[0 +: W];

    always @(posedge clk or posedge rst[1])
        if (rst[1])  copy1 <= {W{1'b0}};
        else         copy1 <= d[W +: W];

    always @(posedge clk or posedge rst[2])
        if (rst[2])  copy2 <= {W{1'b0}};
        else         copy2 <= d[2*W +: W];

    assign q = {3{copy0}};

    wire unused = ^{copy1, copy2};
endmodule
