// ============================================================================
// pipe.v
// Boundary pipeline registers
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

// Triplicated flag register for a valid, credit or handshake pulse that
// leaves a unit. Copy k takes bits [k*W +: W] of d, is reset by rst[k] and
// leaves as the same bits of q, so the receiving side votes three flip-flop
// outputs and one upset changes one copy for one cycle.
module pipe_copies #(
    parameter W = 1
) (
    input  wire           clk,
    input  wire [2:0]     rst,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q
);
    (* keep *) reg [W-1:0] copy0;
    (* keep *) reg [W-1:0] copy1;
    (* keep *) reg [W-1:0] copy2;

    always @(posedge clk or posedge rst[0])
        if (rst[0])  copy0 <= {W{1'b0}};
        else         copy0 <= d[0 +: W];

    always @(posedge clk or posedge rst[1])
        if (rst[1])  copy1 <= {W{1'b0}};
        else         copy1 <= d[W +: W];

    always @(posedge clk or posedge rst[2])
        if (rst[2])  copy2 <= {W{1'b0}};
        else         copy2 <= d[2*W +: W];

    assign q = {copy2, copy1, copy0};
endmodule
