// ============================================================================
// host_reset.v
// Triplicated reset controller on the board oscillator
// ============================================================================

// Three independent controllers each drive one copy of every request, so an
// upset in one controller's state reaches only one synchronizer copy in each
// destination domain, where the tmr_reg copies repair it.

module host_reset #(
    parameter STRETCH = 64
) (
    input  wire       osc_clk,
    input  wire       board_rst,
    input  wire       pll_locked,

    input  wire [2:0] up_req,
    input  wire [5:0] up_mask,
    output wire [2:0] up_ack,

    output wire [2:0] req_rx_a,
    output wire [2:0] req_rx_b,
    output wire [2:0] req_core,
    output wire [2:0] req_hram,
    output wire [2:0] req_link,
    output wire [2:0] req_up,
    output wire [2:0] req_board
);
    localparam TW = $clog2(STRETCH + 1);

    wire [2:0] osc_rst;
    rst_sync3 u_osc_rst (.clk(osc_clk), .arst({3{board_rst}}), .rst(osc_rst));

    wire [5:0] pulse [0:2];
    wire [2:0] seen;

    genvar c, d;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_ctrl

            // request edge
            wire       req_sync, req_prev;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0] prev_copies;
            /* verilator lint_on UNUSEDSIGNAL */
            sync_level_copies u_req_sync (.clk(osc_clk), .rst(osc_rst), .d(up_req), .q(req_sync));
            tmr_reg_copies u_prev (.clk(osc_clk), .rst(osc_rst), .en(1'b1), .d(req_sync), .q(req_prev),
                                   .copies(prev_copies));
            wire start = req_sync && !req_prev;
            assign seen[c] = prev_copies[c];

            // stretch timers
            for (d = 0; d < 6; d = d + 1) begin : g_domain
                wire [TW-1:0] timer;
                wire [TW-1:0] timer_next = (start && up_mask[d]) ? STRETCH[TW-1:0] :
                                           (timer != 0)          ? timer - 1'b1      : timer;
                tmr_reg #(.W(TW)) u_timer (.clk(osc_clk), .rst(osc_rst), .en(1'b1), .d(timer_next), .q(timer));
                assign pulse[c][d] = (timer != 0);
            end
        end
    endgenerate

    // Controller k returns copy k of its own request flag, so each copy of the
    // acknowledge comes straight from a flip-flop and is voted in up_clk.
    assign up_ack = seen;

    // requests
    wire hold = board_rst || !pll_locked;
    assign req_rx_a  = {hold | pulse[2][0], hold | pulse[1][0], hold | pulse[0][0]};
    assign req_rx_b  = {hold | pulse[2][1], hold | pulse[1][1], hold | pulse[0][1]};
    assign req_core  = {hold | pulse[2][2], hold | pulse[1][2], hold | pulse[0][2]};
    assign req_hram  = {hold | pulse[2][3], hold | pulse[1][3], hold | pulse[0][3]};
    assign req_link  = {hold | pulse[2][4], hold | pulse[1][4], hold | pulse[0][4]};
    assign req_up    = {hold | pulse[2][5], hold | pulse[1][5], hold | pulse[0][5]};
    assign req_board = {3{board_rst}};
endmodule
