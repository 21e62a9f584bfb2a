// ============================================================================
// tmr_single.v
// Triplicated register stand-in with one live copy
// ============================================================================

// The faulty register and voter that the triplicated ones replace, with the
// same ports and register names, for showing that the valid upset tests
// catch a single flip-flop. Every output follows copy0 or in[0], so an upset
// of that copy repeats or loses a word and the other copies are never read.

module tmr_reg #(
    parameter         W    = 1,
    parameter [W-1:0] INIT = {W{1'b0}}
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire         en,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);
    reg [W-1:0] copy0;
    reg [W-1:0] copy1;
    reg [W-1:0] copy2;

    always @(posedge clk or posedge rst[0])
        if (rst[0])  copy0 <= INIT;
        else         copy0 <= en ? d : copy0;

    always @(posedge clk or posedge rst[1])
        if (rst[1])  copy1 <= INIT;
        else         copy1 <= en ? d : copy0;

    always @(posedge clk or posedge rst[2])
        if (rst[2])  copy2 <= INIT;
        else         copy2 <= en ? d : copy0;

    assign q = copy0;
endmodule

module tmr_vote3 (
    input  wire [2:0] in,
    output wire       out
);
    assign out = in[0];

    wire unused = ^in[2:1];
endmodule
