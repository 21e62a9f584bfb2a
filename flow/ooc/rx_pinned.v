// ============================================================================
// rx_pinned.v
// Receiver on the head A pins for timing
// ============================================================================

module rx_pinned (
    input  wire       ha_clk,
    input  wire [3:0] ha_d,
    input  wire       core_clk,
    input  wire       reset_n,
    output reg  [3:0] probe
);
    // resets
    wire [2:0] board = {3{~reset_n}};
    wire [2:0] core_rst, core_brst;
    rst_sync3 u_core_rst  (.clk(core_clk), .arst(board), .rst(core_rst));
    rst_sync3 u_core_brst (.clk(core_clk), .arst(board), .rst(core_brst));

    // credit pattern
    reg [15:0] pattern = 16'hace1;
    always @(posedge core_clk)
        pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};

    wire [2:0]  out_valid;
    wire        out_pol, joined, cnt_bad_word, cnt_drop_resync, cnt_lost, cnt_drop_token, err_valid;
    wire [5:0]  out_kind;
    wire [1:0]  out_check, err_type;
    wire [19:0] out_time;
    wire [8:0]  out_x;
    wire [7:0]  out_y, err_ram;
    wire [15:0] err_addr;
    wire [31:0] drop_reset_count;

    rx #(.HEAD(0)) u_rx (
        .clk_pad         (ha_clk),
        .lane_pad        (ha_d),
        .board_rst       (~reset_n),
        .rx_rst_req      (board),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .core_brst       (core_brst),
        .out_valid       (out_valid),
        .out_credit      ({3{pattern[0]}}),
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

    // outputs folded onto the probe pins
    always @(posedge core_clk)
        probe <= {^{out_valid, out_kind, out_time, out_x, out_y, out_pol, out_check},
                  ^{joined, cnt_bad_word, cnt_drop_resync, cnt_lost, cnt_drop_token},
                  ^drop_reset_count,
                  ^{err_valid, err_ram, err_addr, err_type}};
endmodule
