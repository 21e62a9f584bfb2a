// ============================================================================
// gate_ram.v
// Block RAM shapes of the image for the RAM model check
// ============================================================================

// synth_ecp5 maps the 512 x 36 memory to a 36-bit pseudo dual port DP16KD
// and the 1024 x 18 memory to an 18-bit true dual port one, the two modes
// the image's netlist uses.
module gate_ram (
    input  wire        write_clk,
    input  wire        read_clk,
    input  wire        wide_we,
    input  wire        wide_re,
    input  wire [8:0]  wide_write_addr,
    input  wire [8:0]  wide_read_addr,
    input  wire [35:0] wide_data,
    output reg  [35:0] wide_q,
    input  wire        narrow_we,
    input  wire        narrow_re,
    input  wire [9:0]  narrow_write_addr,
    input  wire [9:0]  narrow_read_addr,
    input  wire [17:0] narrow_data,
    output reg  [17:0] narrow_q
);
    reg [35:0] wide   [0:511];
    reg [17:0] narrow [0:1023];

    always @(posedge write_clk) if (wide_we)   wide[wide_write_addr]     <= wide_data;
    always @(posedge read_clk)  if (wide_re)   wide_q                    <= wide[wide_read_addr];
    always @(posedge write_clk) if (narrow_we) narrow[narrow_write_addr] <= narrow_data;
    always @(posedge read_clk)  if (narrow_re) narrow_q                  <= narrow[narrow_read_addr];
endmodule
