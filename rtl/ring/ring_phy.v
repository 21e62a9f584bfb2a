// ============================================================================
// ring_phy.v
// HyperRAM pin cells: DDR outputs and capture
// ============================================================================

module ring_phy (
    input  wire         hram_clk,
    input  wire         hram_clk90,
    input  wire         cap_clk,

    input  wire         rst_n,
    input  wire         cs_n,
    input  wire         ck_run,
    input  wire         dq_oe,
    input  wire [15:0]  dq,
    input  wire         rwds_oe,

    output wire [7:0]   dq_rise,
    output wire [7:0]   dq_fall,
    output wire         rwds_rise,
    output wire         rwds_fall,

    output wire         hr_ck,
    output wire         hr_ck_n,
    output wire         hr_cs_n,
    output wire         hr_rst_n,
    inout  wire [7:0]   hr_dq,
    inout  wire         hr_rwds
);
    // ------------------------------------------------------------------------
    // Clock pair
    // ------------------------------------------------------------------------
    // The enable is relaunched on the falling edge of hram_clk, so the path
    // into the clk90 cells is 7.5 ns instead of 2.5 ns. The two clocks come
    // from one PLL with a fixed 90 degree offset.
    reg ck_run_fall;
    always @(negedge hram_clk)
        ck_run_fall <= ck_run;

    ODDRX1F u_ck   (.SCLK(hram_clk90), .RST(1'b0), .D0(ck_run_fall),  .D1(1'b0), .Q(hr_ck));
    ODDRX1F u_ck_n (.SCLK(hram_clk90), .RST(1'b0), .D0(~ck_run_fall), .D1(1'b1), .Q(hr_ck_n));

    // ------------------------------------------------------------------------
    // Select and reset
    // ------------------------------------------------------------------------
    ODDRX1F u_cs (.SCLK(hram_clk), .RST(1'b0), .D0(cs_n), .D1(cs_n), .Q(hr_cs_n));
    assign hr_rst_n = rst_n;

    // ------------------------------------------------------------------------
    // Data and strobe
    // ------------------------------------------------------------------------
    wire [7:0] dq_out, dq_in;
    wire       rwds_in;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_dq
            ODDRX1F u_out (.SCLK(hram_clk), .RST(1'b0), .D0(dq[8 + i]), .D1(dq[i]), .Q(dq_out[i]));
            BB      u_pad (.I(dq_out[i]), .T(~dq_oe), .O(dq_in[i]), .B(hr_dq[i]));
            IDDRX1F u_in  (.D(dq_in[i]), .SCLK(cap_clk), .RST(1'b0), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
        end
    endgenerate

    // RWDS is driven low through every write word, so no byte is masked
    BB      u_rwds_pad (.I(1'b0), .T(~rwds_oe), .O(rwds_in), .B(hr_rwds));
    IDDRX1F u_rwds_in  (.D(rwds_in), .SCLK(cap_clk), .RST(1'b0), .Q0(rwds_rise), .Q1(rwds_fall));
endmodule
