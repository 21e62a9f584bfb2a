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

    output wire [2:0]  out_valid,
    input  wire [2:0]  out_credit,
    output wire [5:0]  out_kind,
    output wire [19:0] out_time,
    output wire [8:0]  out_x,
    output wire [7:0]  out_y,
    output wire        out_pol,
    output wire [1:0]  out_check,

    output reg         joined,
    output reg         cnt_bad_word,
    output reg         cnt_drop_resync,
    output reg         cnt_lost,
    output reg         cnt_drop_token,
    output reg  [31:0] drop_reset_count,

    output reg         err_valid,
    output reg  [7:0]  err_ram,
    output reg  [15:0] err_addr,
    output reg  [1:0]  err_type
);
    localparam TOKEN_W = 6 + 20 + 9 + 8 + 1 + 2;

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

    wire               token_valid, token_ready, token_pol;
    wire [5:0]         token_kind;
    wire [19:0]        token_time;
    wire [8:0]         token_x;
    wire [7:0]         token_y;
    wire [1:0]         token_check;
    wire               link_joined, link_bad_word, link_drop_resync, link_lost, link_drop_token;
    wire [31:0]        link_drop_reset;
    wire               link_err_valid;
    wire [7:0]         link_err_ram;
    wire [15:0]        link_err_addr;
    wire [1:0]         link_err_type;

    rx_link u_link (
        .rx_clk          (rx_clk),
        .nibble          (nibble),
        .board_rst       (board_rst),
        .rx_rst_req      (rx_rst_req),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .core_brst       (core_brst),
        .out_valid       (token_valid),
        .out_ready       (token_ready),
        .out_kind        (token_kind),
        .out_time        (token_time),
        .out_x           (token_x),
        .out_y           (token_y),
        .out_pol         (token_pol),
        .out_check       (token_check),
        .joined          (link_joined),
        .cnt_bad_word    (link_bad_word),
        .cnt_drop_resync (link_drop_resync),
        .cnt_lost        (link_lost),
        .cnt_drop_token  (link_drop_token),
        .drop_reset_count(link_drop_reset),
        .err_valid       (link_err_valid),
        .err_ram         (link_err_ram),
        .err_addr        (link_err_addr),
        .err_type        (link_err_type)
    );

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------
    // token stream to the filter
    xing_send #(.W(TOKEN_W), .CREDITS(6)) u_send (
        .clk        (core_clk),
        .rst        (core_rst),
        .in_valid   (token_valid),
        .in_ready   (token_ready),
        .in_data    ({token_kind, token_time, token_x, token_y, token_pol, token_check}),
        .link_valid (out_valid),
        .link_data  ({out_kind, out_time, out_x, out_y, out_pol, out_check}),
        .link_credit(out_credit)
    );

    // status, counts and error reports to the host
    always @(posedge core_clk) begin
        joined           <= link_joined;
        cnt_bad_word     <= link_bad_word;
        cnt_drop_resync  <= link_drop_resync;
        cnt_lost         <= link_lost;
        cnt_drop_token   <= link_drop_token;
        drop_reset_count <= link_drop_reset;
        err_valid        <= link_err_valid;
        err_ram          <= link_err_ram;
        err_addr         <= link_err_addr;
        err_type         <= link_err_type;
    end
endmodule
