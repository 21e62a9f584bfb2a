// ============================================================================
// rx.v
// Sensor link receiver
// ============================================================================

module rx #(
    /* verilator lint_off UNUSEDPARAM */
    // Both heads build the same receiver. The head number is kept for the
    // common unit port list.
    parameter HEAD = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk_pad,
    input  wire [3:0]  lane_pad,
    input  wire        board_rst,
    input  wire [2:0]  rx_rst_req,

    input  wire        core_clk,
    input  wire [2:0]  core_rst,
    input  wire [2:0]  core_brst,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [5:0]  out_kind,
    output wire [19:0] out_time,
    output wire [8:0]  out_x,
    output wire [7:0]  out_y,
    output wire        out_pol,
    output wire [1:0]  out_check,

    output wire        joined,
    output wire        cnt_bad_word,
    output wire        cnt_drop_resync,
    output wire        cnt_lost,
    output wire        cnt_drop_token,
    output wire [31:0] drop_reset_count,

    output wire        err_valid,
    output wire [7:0]  err_ram,
    output wire [15:0] err_addr,
    output wire [1:0]  err_type
);
    // ------------------------------------------------------------------------
    // Clocking and capture
    // ------------------------------------------------------------------------
    wire edge_clk, rx_clk;
    ECLKSYNCB u_eclk (.ECLKI(clk_pad), .STOP(1'b0), .ECLKO(edge_clk));
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_clk));

    // nibble bit 4l+3 is the first bit of lane l in each rx cycle
    wire [15:0] nibble;
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            IDDRX2F u_iddr (
                .D      (lane_pad[l]),
                .SCLK   (rx_clk),
                .ECLK   (edge_clk),
                .RST    (1'b0),
                .ALIGNWD(1'b0),
                .Q0     (nibble[4*l + 3]),
                .Q1     (nibble[4*l + 2]),
                .Q2     (nibble[4*l + 1]),
                .Q3     (nibble[4*l])
            );
        end
    endgenerate

    rx_link u_link (
        .rx_clk          (rx_clk),
        .nibble          (nibble),
        .board_rst       (board_rst),
        .rx_rst_req      (rx_rst_req),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .core_brst       (core_brst),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_kind        (out_kind),
        .out_time        (out_time),
        .out_x           (out_x),
        .out_y           (out_y),
        .out_pol         (out_pol),
        .out_check       (out_check),
        .joined          (joined),
        .cnt_bad_word    (cnt_bad_word),
        .cnt_drop_resync (cnt_drop_resync),
        .cnt_lost        (cnt_lost),
        .cnt_drop_token  (cnt_drop_token),
        .drop_reset_count(drop_reset_count),
        .err_valid       (err_valid),
        .err_ram         (err_ram),
        .err_addr        (err_addr),
        .err_type        (err_type)
    );
endmodule
