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
        end
    endgenerate

    // RWDS is driven low through every write word, so no byte is masked
    BB u_rwds_pad (.I(1'b0), .T(~rwds_oe), .O(rwds_in), .B(hr_rwds));

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    // An I/O logic block takes one clock, and the DQ output cells already run
    // on hram_clk, so reads are sampled on cap_clk in fabric flip-flops. The
    // falling-edge sample is moved to the next rising edge, which gives the
    // pair exactly the timing of an IDDRX1F on cap_clk.
    reg [8:0] sample_rise, sample_fall, pair_rise, pair_fall;

    always @(posedge cap_clk)
        sample_rise <= {rwds_in, dq_in};

    always @(negedge cap_clk)
        sample_fall <= {rwds_in, dq_in};

    always @(posedge cap_clk) begin
        pair_rise <= sample_rise;
        pair_fall <= sample_fall;
    end

    assign {rwds_rise, dq_rise} = pair_rise;
    assign {rwds_fall, dq_fall} = pair_fall;
endmodule
