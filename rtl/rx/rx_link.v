// ============================================================================
// rx_link.v
// Receiver logic behind the capture cells
// ============================================================================

module rx_link (
    input  wire        rx_clk,
    input  wire [15:0] nibble,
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
    // Resets
    // ------------------------------------------------------------------------
    // The board-only reset keeps the presence beat and the tallies running
    // through every reset of the rx domain alone.
    wire       rx_hold, fifo_hold;
    wire [2:0] rx_rst, rx_brst;
    rst_sync3 u_rx_rst  (.clk(rx_clk), .arst(rx_rst_req | {3{board_rst | rx_hold}}), .rst(rx_rst));
    rst_sync3 u_rx_brst (.clk(rx_clk), .arst({3{board_rst}}), .rst(rx_brst));

    // The core samples the rx reset copies themselves to learn when the
    // domain is back.

    // ------------------------------------------------------------------------
    // Word decoding
    // ------------------------------------------------------------------------
    wire        tok_valid, fifo_up;
    wire [2:0]  presence;
    wire [9:0]  fifo_level;
    wire [43:0] tok_data;
    wire [11:0] bad_gray, resync_gray, reset_gray;

    rx_word u_word (
        .clk        (rx_clk),
        .rst        (rx_rst),
        .brst       (rx_brst),
        .nibble     (nibble),
        .fifo_up    (fifo_up),
        .fifo_level (fifo_level),
        .tok_valid  (tok_valid),
        .tok_data   (tok_data),
        .bad_gray   (bad_gray),
        .resync_gray(resync_gray),
        .reset_gray (reset_gray),
        .presence   (presence)
    );

    // ------------------------------------------------------------------------
    // Crossing into the core
    // ------------------------------------------------------------------------
    // The rx reset alone does not clear the FIFO. The core drains it first
    // and then holds it in reset through fifo_hold.
    wire        rd_valid, rd_ready, rd_corrected, rd_uncorrectable, rd_up;
    wire [43:0] rd_data;

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.W(44), .AW(9), .LEVEL_LATE(1)) u_fifo (
        .wclk           (rx_clk),
        .wrst           ({3{board_rst | fifo_hold}}),
        .w_valid        (tok_valid),
        .w_ready        (),
        .w_data         (tok_data),
        .w_level        (fifo_level),
        .w_up           (fifo_up),
        .rclk           (core_clk),
        .rrst           (core_rst),
        .r_valid        (rd_valid),
        .r_ready        (rd_ready),
        .r_data         (rd_data),
        .r_corrected    (rd_corrected),
        .r_uncorrectable(rd_uncorrectable),
        .r_addr         (),
        .r_up           (rd_up)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    rx_drain u_drain (
        .clk               (core_clk),
        .rst               (core_rst),
        .brst              (core_brst),
        .fifo_valid        (rd_valid),
        .fifo_ready        (rd_ready),
        .fifo_data         (rd_data),
        .fifo_corrected    (rd_corrected),
        .fifo_uncorrectable(rd_uncorrectable),
        .fifo_up           (rd_up),
        .fifo_hold         (fifo_hold),
        .rx_hold           (rx_hold),
        .presence_async    (presence),
        .rx_down_async     (rx_rst),
        .bad_gray          (bad_gray),
        .resync_gray       (resync_gray),
        .reset_gray        (reset_gray),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_kind          (out_kind),
        .out_time          (out_time),
        .out_x             (out_x),
        .out_y             (out_y),
        .out_pol           (out_pol),
        .out_check         (out_check),
        .joined            (joined),
        .cnt_bad_word      (cnt_bad_word),
        .cnt_drop_resync   (cnt_drop_resync),
        .cnt_lost          (cnt_lost),
        .cnt_drop_token    (cnt_drop_token),
        .drop_reset_count  (drop_reset_count),
        .err_valid         (err_valid),
        .err_ram           (err_ram),
        .err_addr          (err_addr),
        .err_type          (err_type)
    );
endmodule
