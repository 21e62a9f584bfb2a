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
    wire        ded_any, sec_any;
    wire        lost_d = in_valid && !w_ready && in_type[1];

    // A report that finds the queue full is counted, and with room a lost
    // record goes out when no report arrives. Each count moves by a step
    // chosen from the registered input, and the queue's ready flag only
    // enables it, so the flag stays two LUTs from the count registers.
    // Counts stop at their largest value.
    wire        ded_top, sec_top;
    wire        ded_if_full  = in_valid && in_type[1] && !ded_top;
    wire        sec_if_full  = in_valid && !in_type[1] && !sec_top;
    wire        ded_if_ready = !in_valid && ded_any;
    wire        sec_if_ready = !in_valid && !ded_any && sec_any;
    (* keep *) wire ded_step = w_ready ? ded_if_ready : ded_if_full;
    (* keep *) wire sec_step = w_ready ? sec_if_ready : sec_if_full;

    (* keep *) wire [15:0] ded_moved = in_valid ? lost_ded + 16'd1 : lost_ded - 16'd1;
    (* keep *) wire [15:0] sec_moved = in_valid ? lost_sec + 16'd1 : lost_sec - 16'd1;

    tmr_reg #(.W(16)) u_lost_ded (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(ded_step ? ded_moved : lost_ded),
                                  .q(lost_ded));
    tmr_reg #(.W(16)) u_lost_sec (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(sec_step ? sec_moved : lost_sec),
                                  .q(lost_sec));

    // The pending flags are formed for both values of the ready flag, which
    // then only selects.
    (* keep *) wire ded_any_if_ready = in_valid ? ded_any : ded_any && (lost_ded != 16'd1);
    (* keep *) wire sec_any_if_ready = in_valid ? sec_any : sec_any && (ded_any || lost_sec != 16'd1);
    (* keep *) wire ded_any_if_full  = ded_any || ded_if_full;
    (* keep *) wire sec_any_if_full  = sec_any || sec_if_full;
    tmr_reg #(.W(2))  u_any      (.clk(src_clk), .rst(src_rst), .en(1'b1),
                                  .d(w_ready ? {ded_any_if_ready, sec_any_if_ready} : {ded_any_if_full, sec_any_if_full}),
                                  .q({ded_any, sec_any}));

    // Whether a count stands at its largest value is registered beside it,
    // formed for a step either way, to keep the 16-bit compare off the step.
    wire ded_top_if_step = in_valid ? (lost_ded == 16'hFFFE) : (lost_ded == 16'd0);
    wire sec_top_if_step = in_valid ? (lost_sec == 16'hFFFE) : (lost_sec == 16'd0);
    tmr_reg #(.W(2))  u_top      (.clk(src_clk), .rst(src_rst), .en(1'b1),
                                  .d({ded_step ? ded_top_if_step : ded_top, sec_step ? sec_top_if_step : sec_top}),
                                  .q({ded_top, sec_top}));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge src_clk)
        if (src_rst == 3'b000 && (ded_any != (lost_ded != 16'd0) || sec_any != (lost_sec != 16'd0) ||
                                  ded_top != (&lost_ded) || sec_top != (&lost_sec)))
            $error("%m: lost count flag differs from its count");
    /* verilator lint_on SYNCASYNCNET */
`endif

    wire [23:0] first;
    tmr_reg #(.W(24)) u_first (.clk(src_clk), .rst(src_rst), .en(lost_d && !ded_any),
                               .d({in_ram, in_addr}), .q(first));

    // The queue writes only with room, so a lost record is offered whenever
    // one is pending and no report arrives. The record's terms are copied
    // from the next state of first and ded_any into plain flip-flops, so
    // each bit of the record is one LUT from registers. They are reloaded
    // every cycle from triplicated state, so an upset in them lasts one
    // cycle, as in the registered inputs of the queue.
    reg  [23:0] lost_first;
    reg         lost_double;
    always @(posedge src_clk) begin
        lost_first  <= (lost_d && !ded_any) ? {in_ram, in_addr} : first;
        lost_double <= w_ready ? ded_any_if_ready : ded_any_if_full;
    end

    wire        w_valid = in_valid || ded_any || sec_any;
    wire [25:0] w_data  = in_valid    ? {in_type, in_ram, in_addr} :
                          lost_double ? {LOST_DED, lost_first} : {LOST_SEC, 24'd0};

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge src_clk)
        if (src_rst == 3'b000 && !in_valid && (ded_any || sec_any) &&
            (lost_double != ded_any || (ded_any && lost_first != first)))
            $error("%m: lost record terms differ from their registers");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    wire        r_valid, r_corrected, r_uncorrectable;
    wire [25:0] r_data;
    wire [3:0]  r_addr;
    wire        take;

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.W(26), .AW(4)) u_fifo (
        .wclk(src_clk), .wrst(src_rst), .w_valid(w_valid), .w_ready(w_ready),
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
