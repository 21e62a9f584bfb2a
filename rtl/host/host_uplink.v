// ============================================================================
// host_uplink.v
// Uplink frame receiver on the forwarded uplink clock
// ============================================================================

module host_uplink (
    input  wire        up_clk,
    input  wire [2:0]  up_rst,
    input  wire        ul_d,

    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [57:0] cmd_data,

    output wire [2:0]  reset_req,
    output wire [5:0]  reset_mask,
    input  wire [2:0]  reset_ack,

    output wire [31:0] bad_frames
);
    localparam [15:0] SYNC     = 16'hEB90;
    localparam [15:0] CRC_POLY = 16'h1021;

    wire up_reset;
    tmr_vote3 u_vote (.in(up_rst), .out(up_reset));

    // input capture, packed into the I/O cell where possible
    reg sample;
    always @(posedge up_clk or posedge up_reset)
        if (up_reset)  sample <= 1'b0;
        else           sample <= ul_d;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    wire        in_frame;
    wire [6:0]  count;
    wire [15:0] crc;
    wire [63:0] shift;

    wire sync_found = !in_frame && ({shift[14:0], sample} == SYNC);
    wire last_bit   = in_frame && (count == 7'd79);

    wire        feedback = crc[15] ^ sample;
    wire [15:0] crc_next = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);

    wire        in_frame_next = sync_found || (in_frame && !last_bit);
    wire [6:0]  count_next    = in_frame ? count + 1'b1 : 7'd0;
    wire [15:0] crc_load      = in_frame ? crc_next : 16'hFFFF;

    // payload stops after 64 bits and is cleared at the end, so the data
    // field of one frame cannot pose as the next sync word
    wire        shift_en   = !in_frame || (count < 7'd64);
    wire [63:0] shift_next = last_bit  ? 64'd0 :
                             sync_found ? 64'd0 :
                             shift_en  ? {shift[62:0], sample} : shift;

    tmr_reg         u_in_frame (.clk(up_clk), .rst(up_rst), .en(1'b1), .d(in_frame_next), .q(in_frame));
    tmr_reg #(.W(7))  u_count  (.clk(up_clk), .rst(up_rst), .en(1'b1), .d(count_next),    .q(count));
    tmr_reg #(.W(16)) u_crc    (.clk(up_clk), .rst(up_rst), .en(1'b1), .d(crc_load),      .q(crc));
    tmr_reg #(.W(64), .INIT(64'd0)) u_shift  (.clk(up_clk), .rst(up_rst), .en(1'b1), .d(shift_next),    .q(shift));

    // ------------------------------------------------------------------------
    // Frame decision
    // ------------------------------------------------------------------------
    wire [7:0]  op       = shift[55:48];
    wire        crc_good = (crc_next == 16'h0000);
    wire        op_write = (op == 8'h01);
    wire        op_read  = (op == 8'h02);
    wire        op_reset = (op == 8'h03);

    wire reset_pending, ack_sync;
    sync_level_copies u_ack_sync (.clk(up_clk), .rst(up_rst), .d(reset_ack), .q(ack_sync));
    wire reset_idle = !reset_pending && !ack_sync;

    wire accept_access = last_bit && crc_good && (op_write || op_read) && cmd_ready;
    wire accept_reset  = last_bit && crc_good && op_reset && reset_idle;
    wire drop          = last_bit && !accept_access && !accept_reset;

    assign cmd_valid = accept_access || (accept_reset && cmd_ready);
    assign cmd_data  = {shift[63:56], op[1:0], shift[47:0]};

    // domain reset request, held until acknowledged
    wire req_next = accept_reset || (reset_pending && !ack_sync);
    tmr_reg_copies  u_req  (.clk(up_clk), .rst(up_rst), .en(1'b1),         .d(req_next),    .q(reset_pending),
                            .copies(reset_req));
    tmr_reg #(.W(6)) u_mask (.clk(up_clk), .rst(up_rst), .en(accept_reset), .d(shift[5:0]),  .q(reset_mask));

`ifndef SYNTHESIS
    // The command FIFO's write side stays up through an up reset, so a reset
    // that a frame requests must assert far from the next frame's write. It
    // follows the frame's end by a few oscillator cycles, and a write comes
    // at least 96 bit times after it.
    reg up_before;
    initial up_before = 1'b0;
    always @(negedge up_rst[0])
        up_before <= 1'b1;

    always @(posedge up_rst[0] or posedge up_rst[1] or posedge up_rst[2])
        if (up_before && reset_pending && in_frame && count >= 7'd64)
            $error("%m: up reset asserted near the end of a frame");
`endif

    // dropped frames
    tmr_reg #(.W(32)) u_bad (.clk(up_clk), .rst(up_rst), .en(1'b1), .d(bad_frames + {31'd0, drop}), .q(bad_frames));
endmodule
