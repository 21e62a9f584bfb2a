// ============================================================================
// filt_ram.v
// Timestamp store block, 512 x 36 simple dual port
// ============================================================================

// Read and write sit in separate processes so that a read of the address being
// written is left undefined and maps to one PDPW16KD without soft bypass logic.
// The filter substitutes the written word itself on a collision.

module filt_ram (
    input  wire        clk,
    input  wire        we,
    input  wire [8:0]  waddr,
    input  wire [35:0] wdata,
    input  wire [8:0]  raddr,
    output reg  [35:0] rdata
);
    (* no_rw_check *) reg [35:0] mem [0:511];

    always @(posedge clk)
        if (we)
            mem[waddr] <= wdata;

    always @(posedge clk)
        rdata <= mem[raddr];
endmodule
