// ============================================================================
// hold_race.v
// Register pair with one clock delayed through LUTs
// ============================================================================

// Eight kept LUT4 buffers delay one register's clock by 5 to 7 ns of cells
// and routing. MODE 0 delays neither clock, MODE 1 the launching register's
// clock and MODE 2 the capturing register's clock, which is the true race.

module hold_race #(
    parameter MODE = 0
) (
    input  wire clk,
    input  wire d,
    output wire q
);
    wire [8:0] delayed;
    assign delayed[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) u_buffer (.A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0),
                                                        .Z(delayed[i+1]));
        end
    endgenerate

    wire launch_clk  = (MODE == 1) ? delayed[8] : clk;
    wire capture_clk = (MODE == 2) ? delayed[8] : clk;

    reg launch, capture;
    always @(posedge launch_clk)  launch  <= d;
    always @(posedge capture_clk) capture <= launch;

    // same-clock path, so that the clock has an Fmax
    reg [3:0] tally;
    always @(posedge clk) tally <= tally + {3'd0, d};

    assign q = capture ^ tally[3];
endmodule
