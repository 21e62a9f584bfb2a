// ============================================================================
// err_cross.v
// Error report queue from one clock domain to core
// ============================================================================

// Types on both sides: 1 corrected, 2 uncorrectable. The output adds 0 and 3
// for a corrected and an uncorrectable report that found the queue full. Each
// lost report is sent on as one such record once the queue has room, and an
// uncorrectable one carries the RAM and address of the first report lost
// since the pending count was last zero.

module err_cross #(
    parameter [7:0] ID = 8'd0
) (
    input  wire         src_clk,
    input  wire [2:0]   src_rst,
    input  wire         in_valid,
    input  wire [7:0]   in_ram,
    input  wire [15:0]  in_addr,
    input  wire [1:0]   in_type,

    input  wire         dst_clk,
    input  wire [2:0]   dst_rst,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [7:0]   out_ram,
    output wire [15:0]  out_addr,
    output wire [1:0]   out_type
);
    localparam [1:0] LOST_SEC = 2'd0;
    localparam [1:0] LOST_DED = 2'd3;

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------
    wire        w_ready;
    wire [15:0] lost_ded, lost_sec;
    wire        lost      = in_valid && !w_ready;
    wire        lost_d    = lost && in_type[1];
    wire        lost_s    = lost && !in_type[1];
    wire        send_ded  = !in_valid && w_ready && (lost_ded != 16'd0);
    wire        send_sec  = !in_valid && w_ready && (lost_ded == 16'd0) && (lost_sec != 16'd0);

    // counts stop at their largest value
    wire [15:0] ded_next = (lost_d && !(&lost_ded)) ? lost_ded + 16'd1 :
                           send_ded                 ? lost_ded - 16'd1 : lost_ded;
    wire [15:0] sec_next = (lost_s && !(&lost_sec)) ? lost_sec + 16'd1 :
                           send_sec                 ? lost_sec - 16'd1 : lost_sec;
    tmr_reg #(.W(16)) u_lost_ded (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(ded_next), .q(lost_ded));
    tmr_reg #(.W(16)) u_lost_sec (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(sec_next), .q(lost_sec));

    wire [23:0] first;
    tmr_reg #(.W(24)) u_first (.clk(src_clk), .rst(src_rst), .en(lost_d && lost_ded == 16'd0),
                               .d({in_ram, in_addr}), .q(first));

    wire [25:0] w_data = in_valid ? {in_type, in_ram, in_addr} :
                         send_ded ? {LOST_DED, first} : {LOST_SEC, 24'd0};

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    wire        r_valid, r_corrected, r_uncorrectable;
    wire [25:0] r_data;
    wire [3:0]  r_addr;
    wire        take;

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.W(26), .AW(4)) u_fifo (
        .wclk(src_clk), .wrst(src_rst), .w_valid(in_valid || send_ded || send_sec), .w_ready(w_ready),
        .w_data(w_data), .w_level(), .w_up(),
        .rclk(dst_clk), .rrst(dst_rst), .r_valid(r_valid), .r_ready(take), .r_data(r_data),
        .r_corrected(r_corrected), .r_uncorrectable(r_uncorrectable), .r_addr(r_addr), .r_up()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // A word of this queue that fails its own check is replaced by a report
    // against the queue. A corrected word is passed on and reported after it,
    // one pending report deep.
    wire        full, own_pending;
    wire        free     = !full || out_ready;
    wire        send_own = free && !r_valid && own_pending;
    assign take = free && r_valid;

    tmr_reg u_full (.clk(dst_clk), .rst(dst_rst), .en(1'b1), .d(take || send_own || (full && !out_ready)), .q(full));
    tmr_reg u_own  (.clk(dst_clk), .rst(dst_rst), .en(1'b1),
                    .d((take && r_corrected) || (own_pending && !send_own)), .q(own_pending));

    reg [3:0]  own_addr;
    reg [25:0] out_word;
    always @(posedge dst_clk) begin
        if (take && r_corrected)
            own_addr <= r_addr;
        if (take)
            out_word <= r_uncorrectable ? {2'd2, ID, 12'd0, r_addr} : r_data;
        else if (send_own)
            out_word <= {2'd1, ID, 12'd0, own_addr};
    end

    assign out_valid = full;
    assign out_type  = out_word[25:24];
    assign out_ram   = out_word[23:16];
    assign out_addr  = out_word[15:0];
endmodule
