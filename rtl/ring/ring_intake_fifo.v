// ============================================================================
// ring_intake_fifo.v
// Coder packet FIFO beside the ring, with reset-loss accounting
// ============================================================================

module ring_intake_fifo (
    input  wire         core_clk,
    input  wire [2:0]   core_rst,
    input  wire [2:0]   core_brst,

    input  wire [2:0]   word_valid,
    input  wire [60:0]  word_data,
    output reg  [10:0]  level,
    output reg          up,
    output reg  [15:0]  loss_add,
    output reg          report_request,
    output reg  [7:0]   report_ram,
    output reg  [15:0]  report_addr,
    output reg  [1:0]   report_type,
    input  wire         report_seen,

    input  wire         hram_clk,
    input  wire [2:0]   hram_rst,
    output wire         pkt_valid,
    input  wire         pkt_ready,
    output wire [60:0]  pkt_data,
    output wire         pkt_up
);
    wire reset, board_reset;
    tmr_vote3 u_reset (.in(core_rst), .out(reset)), u_board_reset (.in(core_brst), .out(board_reset));

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    wire        word_valid_vote, in_valid;
    reg  [60:0] in_data;
    tmr_vote3 u_word_valid_vote (.in(word_valid), .out(word_valid_vote));
    tmr_reg #(.W(1)) u_in_valid (.clk(core_clk), .rst(core_rst), .en(1'b1),
        .d(word_valid_vote), .q(in_valid));

    always @(posedge core_clk)
        in_data <= word_data;

    // ------------------------------------------------------------------------
    // Write gate
    // ------------------------------------------------------------------------
    // A word is written only into a packet whose start was written and while
    // the FIFO stays up, so a FIFO reset can never leave the tail of a packet
    // without its start. The packet is then lost whole and counted here.
    wire        fifo_ready, fifo_up;
    wire [10:0] fifo_level;

    wire        in_start  = in_data[60];
    wire        in_last   = in_data[59];
    wire [15:0] in_events = in_data[23:8];

    wire        writing, open_good;
    wire [15:0] open_events;
    wire        write = in_valid && fifo_ready && (in_start || writing);

    tmr_reg #(.W(1)) u_writing (.clk(core_clk), .rst(core_rst), .en(write || !fifo_up),
        .d(fifo_up && !in_last), .q(writing));
    tmr_reg #(.W(17)) u_open (.clk(core_clk), .rst(core_rst), .en(in_valid),
        .d(in_start ? {write, in_events} : {open_good && write, open_events}), .q({open_good, open_events}));

    wire        packet_end  = in_valid && in_last;
    wire        packet_good = in_start ? write : (open_good && write);
    wire [15:0] packet_size = in_start ? in_events : open_events;

`ifndef SYNTHESIS
    // The coder's room check keeps enough slack for the registered round
    // trip, so a word is refused only while the FIFO is down.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge core_clk)
        if (!reset && in_valid && fifo_up && !fifo_ready)
            $error("%m: packet word refused by a full FIFO");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------------
    // Packets left whole in the FIFO by a reset
    // ------------------------------------------------------------------------
    // A packet is the coder's until the ring takes its first word. The events
    // of packets written whole, less those the ring has taken, are pending,
    // and whatever is pending when the FIFO goes down is lost to the reset.
    // The sums are kept on the board reset, because a core reset takes the
    // FIFO down too and must find them intact.
    wire        fifo_was_up;
    wire [23:0] pending, pending_loss;
    reg  [23:0] taken_seen;
    wire        snap_request, snap_ack, snap_seen, snap_arrived;
    reg  [23:0] snap_hold;

    tmr_reg #(.W(1)) u_fifo_was_up (.clk(core_clk), .rst(core_brst), .en(1'b1), .d(fifo_up), .q(fifo_was_up));

    // two register stages keep the sums off the FIFO status paths
    reg        delivered_q, dropped_q, fall_q, fall_q2;
    reg [15:0] packet_events, dropped_q2;
    reg [23:0] taken_step, net_step, loss_in;
    always @(posedge core_clk or posedge board_reset)
        if (board_reset) begin
            delivered_q   <= 1'b0;
            dropped_q     <= 1'b0;
            packet_events <= 16'd0;
            fall_q        <= 1'b0;
            taken_step    <= 24'd0;
            net_step      <= 24'd0;
            fall_q2       <= 1'b0;
            dropped_q2    <= 16'd0;
            loss_in       <= 24'd0;
        end else begin
            delivered_q   <= packet_end && packet_good;
            dropped_q     <= packet_end && !packet_good;
            packet_events <= packet_size;
            fall_q        <= fifo_was_up && !fifo_up;
            taken_step    <= (fifo_up && snap_arrived != snap_seen) ? snap_hold - taken_seen : 24'd0;

            net_step      <= (delivered_q ? {8'd0, packet_events} : 24'd0) - taken_step;
            fall_q2       <= fall_q;
            dropped_q2    <= dropped_q ? packet_events : 16'd0;

            loss_in       <= (fall_q2 ? pending + net_step : 24'd0) + {8'd0, dropped_q2};
        end

    tmr_reg #(.W(24)) u_pending (.clk(core_clk), .rst(core_brst), .en(1'b1),
        .d(fall_q2 ? 24'd0 : pending + net_step), .q(pending));

    // losses are handed out at most 65,535 events a cycle
    wire        loss_big  = (pending_loss[23:16] != 8'd0);
    wire [15:0] loss_out  = loss_big ? 16'hFFFF : pending_loss[15:0];
    wire [23:0] loss_left = loss_big ? pending_loss - 24'h00FFFF : 24'd0;
    tmr_reg #(.W(24)) u_pending_loss (.clk(core_clk), .rst(core_brst), .en(1'b1),
        .d(loss_left + loss_in), .q(pending_loss));

    // ------------------------------------------------------------------------
    // Packet FIFO
    // ------------------------------------------------------------------------
    wire        fifo_corrected, fifo_uncorrectable;
    wire [9:0]  fifo_read_addr;
    wire        out_valid, out_ready, out_up;
    wire [60:0] out_data;

    afifo #(.W(61), .AW(10)) u_fifo (
        .wclk(core_clk), .wrst(core_rst), .w_valid(write), .w_ready(fifo_ready), .w_data(in_data),
        .w_level(fifo_level), .w_up(fifo_up),
        .rclk(hram_clk), .rrst(hram_rst), .r_valid(out_valid), .r_ready(out_ready), .r_data(out_data),
        .r_corrected(fifo_corrected), .r_uncorrectable(fifo_uncorrectable), .r_addr(fifo_read_addr),
        .r_up(out_up));

    // ------------------------------------------------------------------------
    // Two-word output stage
    // ------------------------------------------------------------------------
    // The ring's intake decides on the front word, and the FIFO is read only
    // while the spare word is free, so no path runs from the FIFO through the
    // intake and back into the FIFO's read pointers.
    wire        front_valid, spare_valid, front_up;
    reg  [60:0] front_data, spare_data;
    wire        front_free = !front_valid || pkt_ready;
    wire        out_fire   = out_valid && out_ready;

    assign out_ready = !spare_valid;

    tmr_reg #(.W(3)) u_stage (.clk(hram_clk), .rst(hram_rst), .en(1'b1),
        .d({out_up && (front_free ? (spare_valid || out_fire) : 1'b1),
            out_up && !front_free && (spare_valid || out_fire),
            out_up}),
        .q({front_valid, spare_valid, front_up}));

    always @(posedge hram_clk) begin
        if (front_free)
            front_data <= spare_valid ? spare_data : out_data;
        if (!spare_valid)
            spare_data <= out_data;
    end

    assign pkt_valid = front_valid;
    assign pkt_data  = front_data;
    assign pkt_up    = front_up;

    // Events taken by the ring, summed in the hram domain and handed to the
    // core by toggle. The core's copy lags by one handover, so a packet taken
    // within about ten cycles of a FIFO reset is counted by both sides.
    wire [23:0] taken;
    reg         start_seen, up_seen;
    reg  [15:0] start_events;
    always @(posedge hram_clk) begin
        start_seen   <= pkt_valid && pkt_ready && pkt_data[60];
        start_events <= pkt_data[23:8];
        up_seen      <= pkt_up;
    end
    tmr_reg #(.W(24)) u_taken (.clk(hram_clk), .rst(hram_rst), .en(1'b1),
        .d(!up_seen ? 24'd0 : taken + (start_seen ? {8'd0, start_events} : 24'd0)), .q(taken));

    wire snap_send = (snap_request == snap_ack);
    always @(posedge hram_clk)
        if (snap_send)
            snap_hold <= taken;
    wire [2:0] snap_request_copies, snap_seen_copies;
    tmr_reg_copies u_snap_request (.clk(hram_clk), .rst(hram_rst), .en(snap_send),
        .d(!snap_request), .q(snap_request), .copies(snap_request_copies));
    sync_level_copies u_snap_request_sync (.clk(core_clk), .rst(core_rst), .d(snap_request_copies), .q(snap_arrived));
    tmr_reg_copies u_snap_seen (.clk(core_clk), .rst(core_rst), .en(1'b1), .d(snap_arrived), .q(snap_seen),
        .copies(snap_seen_copies));
    sync_level_copies u_snap_ack_sync (.clk(hram_clk), .rst(hram_rst), .d(snap_seen_copies), .q(snap_ack));

    always @(posedge core_clk)
        if (!fifo_up)
            taken_seen <= 24'd0;
        else if (snap_arrived != snap_seen)
            taken_seen <= snap_hold;

    // ------------------------------------------------------------------------
    // FIFO read errors
    // ------------------------------------------------------------------------
    // Read errors are queued into the core, whose side is reset by the board
    // reset only, so a core reset alone does not repeat a report. The coder
    // takes one report at a time by toggle, so the queue holds a burst.
    localparam [7:0] RAM_FIFO  = 8'd56;
    localparam [7:0] RAM_QUEUE = 8'd57;

    reg  [9:0] seen_addr;
    reg        seen_corrected, seen_uncorrectable;
    always @(posedge hram_clk) begin
        seen_corrected     <= fifo_corrected;
        seen_uncorrectable <= fifo_uncorrectable;
        seen_addr          <= fifo_read_addr;
    end

    wire        queue_valid, queue_ready;
    wire [7:0]  queue_ram;
    wire [15:0] queue_addr;
    wire [1:0]  queue_type;
    err_cross #(.ID(RAM_QUEUE)) u_reports (
        .src_clk(hram_clk), .src_rst(hram_rst),
        .in_valid(seen_corrected || seen_uncorrectable), .in_ram(RAM_FIFO), .in_addr({6'd0, seen_addr}),
        .in_type(seen_uncorrectable ? 2'd2 : 2'd1),
        .dst_clk(core_clk), .dst_rst(core_brst),
        .out_valid(queue_valid), .out_ready(queue_ready), .out_ram(queue_ram),
        .out_addr(queue_addr), .out_type(queue_type));

    reg  seen_back;
    wire offered;
    assign queue_ready = queue_valid && (offered == seen_back);
    tmr_reg #(.W(1)) u_offered (.clk(core_clk), .rst(core_brst), .en(queue_ready), .d(!offered), .q(offered));

    always @(posedge core_clk)
        seen_back <= report_seen;

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------
    // the report fields are loaded a cycle before the request toggles
    always @(posedge core_clk) begin
        level          <= fifo_level;
        up             <= fifo_up;
        loss_add       <= loss_out;
        report_request <= offered;
    end

    always @(posedge core_clk)
        if (queue_ready) begin
            report_ram  <= queue_ram;
            report_addr <= queue_addr;
            report_type <= queue_type;
        end
endmodule
