// ============================================================================
// io_soft.v
// Fabric stand-ins for I/O cells out of context
// ============================================================================

// nextpnr places ODDRX1F and BB only on constrained pins, so runs out of
// context replace them with these before synthesis. Both outputs stay a
// function of every input, which keeps the logic that drives them timed.

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg rise, fall;

    always @(posedge SCLK) begin
        rise <= D0;
        fall <= D1;
    end

    assign Q = rise ^ fall ^ RST;
endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign O = B ^ (I & ~T);
endmodule
