// ============================================================================
// host_framer.v
// Downlink packet buffer, framer and lane serializer
// ============================================================================

// Packets are copied whole into a byte buffer before they are framed, so a
// packet cut short by a reset of its source FIFO is rolled back and never
// reaches the lanes.

module host_framer (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [2:0]   brst,

    input  wire         ring_valid,
    output wire         ring_ready,
    input  wire [60:0]  ring_data,
    input  wire         ring_up,

    input  wire         tel_valid,
    output wire         tel_ready,
    input  wire [60:0]  tel_data,
    input  wire         tel_up,

    output wire         dl_clk_pad,
    output wire [1:0]   dl_d_pad,

    output wire [31:0]  frames,
    output wire [31:0]  events_a,
    output wire [31:0]  events_b,
    output wire         buffer_corrected,
    output wire         buffer_uncorrectable
);
    localparam [31:0] SYNC = 32'h1ACFFC1D;

    wire reset;
    tmr_vote3 u_vote (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    // FIFO words are registered before use, and the ready signals depend only
    // on registered state, because the FIFO read data arrives late from the
    // EBR through its SEC-DED decoder.
    wire        in_packet, source, last_source;
    wire        staged, staged_source;
    reg  [60:0] stage;

    // the next word follows the open packet, otherwise the other source
    // goes first after a packet ends
    wire        take_done, open_pkt, close;
    wire        owner      = in_packet ? source : staged_source;
    wire        continuing = (in_packet || open_pkt) && !close;
    wire        previous   = close ? owner : last_source;
    wire        want_tel   = continuing ? owner : (tel_valid && (!ring_valid || !previous));
    wire        stage_free = !staged || take_done;
    wire        load       = stage_free && (want_tel ? tel_valid : ring_valid);

    assign ring_ready = load && !want_tel;
    assign tel_ready  = load &&  want_tel;

    always @(posedge clk or posedge reset)
        if (reset)      stage <= 61'd0;
        else if (load)  stage <= want_tel ? tel_data : ring_data;

    // ------------------------------------------------------------------------
    // Fill side
    // ------------------------------------------------------------------------
    wire [2:0]  byte_index;
    wire [10:0] write_ptr, commit_ptr, read_ptr;
    wire [8:0]  length;

    wire        word_up   = staged_source ? tel_up : ring_up;
    wire        word_sop  = stage[60];
    wire        word_eop  = stage[59];
    wire [2:0]  word_last = stage[58:56];

    // idle: drop words outside a packet, open on a start word
    wire [10:0] used     = commit_ptr - read_ptr;
    wire        room     = (used <= 11'd768);
    wire        discard  = !in_packet && staged && !word_sop;
    assign      open_pkt = !in_packet && staged && word_sop && room;

    // in packet
    wire        restart   = in_packet && staged && word_sop && (byte_index == 3'd0) && (length != 9'd0);
    wire        overrun   = in_packet && (length == 9'd256);
    wire        lost_up   = in_packet && !word_up;
    wire        abort     = restart || overrun || lost_up;
    wire        put       = (open_pkt || in_packet) && staged && word_up && !restart && !overrun;
    wire        word_done = put && (byte_index == word_last);
    assign      close     = word_done && word_eop;

    assign take_done = discard || word_done || lost_up;

    wire        staged_next     = load || (staged && !take_done);
    wire        in_packet_next  = (open_pkt && !close) || (in_packet && !abort && !close);
    wire [10:0] write_ptr_next  = abort ? commit_ptr : write_ptr + {10'd0, put};
    wire [10:0] commit_ptr_next = close ? write_ptr + 1'b1 : commit_ptr;
    wire [2:0]  byte_next       = (abort || word_done) ? 3'd0 : byte_index + {2'd0, put};
    wire [8:0]  length_next     = open_pkt ? {8'd0, put} : in_packet ? length + {8'd0, put} : 9'd0;

    tmr_reg           u_staged        (.clk(clk), .rst(rst), .en(1'b1),     .d(staged_next),     .q(staged));
    tmr_reg           u_staged_source (.clk(clk), .rst(rst), .en(load),     .d(want_tel),        .q(staged_source));
    tmr_reg           u_in_packet     (.clk(clk), .rst(rst), .en(1'b1),     .d(in_packet_next),  .q(in_packet));
    tmr_reg           u_source        (.clk(clk), .rst(rst), .en(open_pkt), .d(staged_source),   .q(source));
    tmr_reg           u_last_source   (.clk(clk), .rst(rst), .en(close),    .d(staged_source),   .q(last_source));
    tmr_reg #(.W(3))  u_byte_index    (.clk(clk), .rst(rst), .en(1'b1),     .d(byte_next),       .q(byte_index));
    tmr_reg #(.W(9))  u_length        (.clk(clk), .rst(rst), .en(1'b1),     .d(length_next),     .q(length));
    tmr_reg #(.W(11)) u_write_ptr     (.clk(clk), .rst(rst), .en(1'b1),     .d(write_ptr_next),  .q(write_ptr));
    tmr_reg #(.W(11)) u_commit_ptr    (.clk(clk), .rst(rst), .en(1'b1),     .d(commit_ptr_next), .q(commit_ptr));

    // ------------------------------------------------------------------------
    // Byte buffer, 1024 x {eop, byte} with SEC-DED
    // ------------------------------------------------------------------------
    // The read address never equals the write address while the read data is
    // used, because at most 1023 bytes are held, so no collision bypass.
    wire [7:0]  put_byte = stage[55 - 8 * byte_index -: 8];
    wire [13:0] put_word;
    secded_enc #(.K(9)) u_enc (.data({close, put_byte}), .word(put_word));

    reg [13:0] buffer [0:1023];
    reg [13:0] buffer_q;
    always @(posedge clk) begin
        if (put)
            buffer[write_ptr[9:0]] <= put_word;
        buffer_q <= buffer[read_ptr[9:0]];
    end

    wire [8:0] fetched;
    wire       fetch_corrected, fetch_uncorrectable;
    secded_dec #(.K(9)) u_dec (.word(buffer_q), .data(fetched), .corrected(fetch_corrected),
                               .uncorrectable(fetch_uncorrectable));

    // ------------------------------------------------------------------------
    // Send side, one byte per two cycles
    // ------------------------------------------------------------------------
    wire        active, half, in_sync, current_eop;
    wire [1:0]  sync_index;
    wire [8:0]  position;
    wire [7:0]  kind_head;
    wire [15:0] event_count;
    reg  [7:0]  current;

    wire available  = (read_ptr != commit_ptr);
    wire byte_end   = active && half;
    wire frame_end  = byte_end && !in_sync && (current_eop || !available);
    wire fetch      = byte_end && !frame_end && (!in_sync || sync_index == 2'd3);
    wire start      = (!active || frame_end) && available;

    wire active_next = start || (active && !frame_end);
    wire half_next   = active_next && !half && active;
    wire sync_next   = start || (in_sync && !(byte_end && sync_index == 2'd3));
    wire [1:0] sync_index_next = start ? 2'd0 : (in_sync && byte_end) ? sync_index + 1'b1 : sync_index;
    wire [8:0] position_next   = start ? 9'd0 : fetch ? position + 1'b1 : position;

    tmr_reg           u_active      (.clk(clk), .rst(rst), .en(1'b1),  .d(active_next),     .q(active));
    tmr_reg           u_half        (.clk(clk), .rst(rst), .en(1'b1),  .d(half_next),       .q(half));
    tmr_reg           u_in_sync     (.clk(clk), .rst(rst), .en(1'b1),  .d(sync_next),       .q(in_sync));
    tmr_reg #(.W(2))  u_sync_index  (.clk(clk), .rst(rst), .en(1'b1),  .d(sync_index_next), .q(sync_index));
    tmr_reg #(.W(9))  u_position    (.clk(clk), .rst(rst), .en(1'b1),  .d(position_next),   .q(position));
    tmr_reg #(.W(11)) u_read_ptr    (.clk(clk), .rst(rst), .en(fetch), .d(read_ptr + 1'b1), .q(read_ptr));
    tmr_reg           u_current_eop (.clk(clk), .rst(rst), .en(start || fetch), .d(fetch && fetched[8]), .q(current_eop));

    // header fields of the packet on the lanes
    tmr_reg #(.W(8)) u_kind_head (.clk(clk), .rst(rst), .en(fetch && position == 9'd0), .d(fetched[7:0]), .q(kind_head));
    tmr_reg #(.W(8)) u_count_hi  (.clk(clk), .rst(rst), .en(fetch && position == 9'd4), .d(fetched[7:0]), .q(event_count[15:8]));
    tmr_reg #(.W(8)) u_count_lo  (.clk(clk), .rst(rst), .en(fetch && position == 9'd5), .d(fetched[7:0]), .q(event_count[7:0]));

    always @(posedge clk or posedge reset)
        if (reset)
            current <= 8'd0;
        else if (start)
            current <= SYNC[31:24];
        else if (byte_end && in_sync && sync_index != 2'd3)
            current <= SYNC[23 - 8 * sync_index -: 8];
        else if (fetch)
            current <= fetched[7:0];
        else if (frame_end)
            current <= 8'd0;

    assign buffer_corrected     = fetch && fetch_corrected;
    assign buffer_uncorrectable = fetch && fetch_uncorrectable;

    // ------------------------------------------------------------------------
    // Frame and event counters, board reset only
    // ------------------------------------------------------------------------
    wire sent       = frame_end && current_eop;
    wire event_pkt  = sent && (kind_head[7:4] == 4'd1);
    wire [31:0] add_a = (event_pkt && kind_head[3:0] == 4'd0) ? {16'd0, event_count} : 32'd0;
    wire [31:0] add_b = (event_pkt && kind_head[3:0] == 4'd1) ? {16'd0, event_count} : 32'd0;

    tmr_reg #(.W(32)) u_frames   (.clk(clk), .rst(brst), .en(1'b1), .d(frames + {31'd0, sent}), .q(frames));
    tmr_reg #(.W(32)) u_events_a (.clk(clk), .rst(brst), .en(1'b1), .d(events_a + add_a),      .q(events_a));
    tmr_reg #(.W(32)) u_events_b (.clk(clk), .rst(brst), .en(1'b1), .d(events_b + add_b),      .q(events_b));

    // ------------------------------------------------------------------------
    // Lane serializers
    // ------------------------------------------------------------------------
    // lane 0 takes the high nibble, lane 1 the low, first bit on D0
    reg [1:0] lane0, lane1;
    always @(posedge clk or posedge reset)
        if (reset) begin
            lane0 <= 2'b00;
            lane1 <= 2'b00;
        end else begin
            lane0 <= !active ? 2'b00 : half ? current[5:4] : current[7:6];
            lane1 <= !active ? 2'b00 : half ? current[1:0] : current[3:2];
        end

    ODDRX1F u_clk_out   (.SCLK(clk), .RST(1'b0), .D0(1'b1),     .D1(1'b0),     .Q(dl_clk_pad));
    ODDRX1F u_lane0_out (.SCLK(clk), .RST(1'b0), .D0(lane0[1]), .D1(lane0[0]), .Q(dl_d_pad[0]));
    ODDRX1F u_lane1_out (.SCLK(clk), .RST(1'b0), .D0(lane1[1]), .D1(lane1[0]), .Q(dl_d_pad[1]));
endmodule
