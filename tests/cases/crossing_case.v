// ============================================================================
// crossing_case.v
// Gray bus, toggle crossing and HyperRAM read pads
// ============================================================================

// MODE 0 crosses straight from flip-flops. MODE 1 passes the toggle through
// a LUT before its synchronizer, and MODE 2 delays Gray bit 0 through twelve
// kept LUT buffers, about twice the routed spread that the faster clock allows.
// MODE 3 adds a sample flip-flop of hr_dq[0] fixed in the far corner of the
// device, which widens the read pads' routed spread past the read budget.

module crossing_case #(
    parameter MODE = 0
) (
    input  wire src_clk,
    input  wire dst_clk,
    input  wire step,
    input  wire mask,
    output reg  seen,

    input  wire       cap_clk,
    input  wire [7:0] hr_dq,
    input  wire       hr_rwds,
    output reg        read_parity
);
    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------
    reg  [3:0] count, gray;
    reg        toggle, masked;
    wire [3:0] count_next = count + 4'd1;
    always @(posedge src_clk) begin
        masked <= mask;
        if (step) begin
            count  <= count_next;
            gray   <= count_next ^ (count_next >> 1);
            toggle <= ~toggle;
        end
    end

    wire [12:0] delayed;
    assign delayed[0] = gray[0];
    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) u_buffer (.A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0),
                                                        .Z(delayed[i+1]));
        end
    endgenerate

    wire [3:0] gray_out   = {gray[3:1], (MODE == 2) ? delayed[12] : gray[0]};
    wire       toggle_out = (MODE == 1) ? (toggle ^ masked) : toggle;

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------
    wire [3:0] gray_dst;
    wire       toggle_dst;
    sync_level_tmr #(.W(4)) u_wgray_sync (.clk(dst_clk), .rst(3'b000), .d(gray_out), .q(gray_dst));
    sync_level_tmr          u_flag_sync  (.clk(dst_clk), .rst(3'b000), .d(toggle_out), .q(toggle_dst));

    reg [3:0] gray_last;
    always @(posedge dst_clk) begin
        gray_last <= gray_dst;
        seen      <= (gray_last != gray_dst) ^ toggle_dst;
    end

    // ------------------------------------------------------------------------
    // Read pads sampled on both edges
    // ------------------------------------------------------------------------
    reg [8:0] sample_rise, sample_fall;
    always @(posedge cap_clk)
        sample_rise <= {hr_rwds, hr_dq};
    always @(negedge cap_clk)
        sample_fall <= {hr_rwds, hr_dq};

    wire far;
    generate
        if (MODE == 3) begin : g_far
            (* keep, BEL = "X4/Y4/SLICEA.FF0" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"))
                u_far (.CLK(cap_clk), .LSR(1'b0), .CE(1'b1), .DI(hr_dq[0]), .Q(far));
        end else begin : g_near
            assign far = 1'b0;
        end
    endgenerate

    always @(posedge cap_clk)
        read_parity <= ^{sample_rise, sample_fall, far};
endmodule
