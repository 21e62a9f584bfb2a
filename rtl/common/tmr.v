// ============================================================================
// tmr.v
// Triplicated register with per-copy voters
// ============================================================================

// Each copy is reset by its own synchronizer and reloads the vote of all three
// copies when not enabled, so a single upset is repaired on the next clock.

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
    (* keep *) reg [W-1:0] copy0;
    (* keep *) reg [W-1:0] copy1;
    (* keep *) reg [W-1:0] copy2;

    (* keep *) wire [W-1:0] vote0 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    (* keep *) wire [W-1:0] vote1 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    (* keep *) wire [W-1:0] vote2 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);

    always @(posedge clk or posedge rst[0])
        if (rst[0])  copy0 <= INIT;
        else         copy0 <= en ? d : vote0;

    always @(posedge clk or posedge rst[1])
        if (rst[1])  copy1 <= INIT;
        else         copy1 <= en ? d : vote1;

    always @(posedge clk or posedge rst[2])
        if (rst[2])  copy2 <= INIT;
        else         copy2 <= en ? d : vote2;

    assign q = vote0;
endmodule

// Majority of three reset synchronizer outputs, for unprotected logic.
module tmr_vote3 (
    input  wire [2:0] in,
    output wire       out
);
    assign out = (in[0] & in[1]) | (in[1] & in[2]) | (in[0] & in[2]);
endmodule
