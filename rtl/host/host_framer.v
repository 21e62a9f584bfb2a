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
    output wire         quiet,
    output wire         buffer_corrected,
    output wire         buffer_uncorrectable,
    output wire [9:0]   buffer_addr
);
    localparam [31:0] SYNC = 32'h1ACFFC1D;

    wire reset;
    tmr_vote3 u_vote (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Input words
    // ------------------------------------------------------------------------
    // A FIFO word is loaded into spare and moves to stage, the word that the
    // fill side works on, once stage is free. Every handshake depends on
    // registered state only, at the cost of one idle cycle per word. The
    // source to load from is chosen a cycle ahead, from the packet state and
    // the words offered in the cycle before, so a change of source can cost
    // a cycle.
    wire        load_open, load_source, take_tel;
    wire        spare_valid, staged;
    wire        take_done;
    reg  [61:0] spare, stage;

    assign ring_ready = !spare_valid && !take_tel;
    assign tel_ready  = !spare_valid &&  take_tel;

    wire        load    = take_tel ? (tel_ready && tel_valid) : (ring_ready && ring_valid);
    wire        move    = !staged && spare_valid;
    wire [60:0] in_word = take_tel ? tel_data : ring_data;

    // the open packet is given up when its source leaves, because its
    // remaining words went with the FIFO reset
    wire load_up          = load_source ? tel_up : ring_up;
    wire load_open_next   = load ? !in_word[59] : (load_open && load_up);
    wire load_source_next = load ? take_tel : load_source;

    // outside a packet the ring and the core take turns
    wire take_tel_next = load_open_next ? load_source_next : (tel_valid && (!ring_valid || !load_source_next));

    tmr_reg u_load_open   (.clk(clk), .rst(rst), .en(1'b1), .d(load_open_next),                  .q(load_open));
    tmr_reg u_load_source (.clk(clk), .rst(rst), .en(1'b1), .d(load_source_next),                .q(load_source));
    tmr_reg u_take_tel    (.clk(clk), .rst(rst), .en(1'b1), .d(take_tel_next),                   .q(take_tel));
    tmr_reg u_spare_valid (.clk(clk), .rst(rst), .en(1'b1), .d((spare_valid && !move) || load),   .q(spare_valid));
    tmr_reg u_staged      (.clk(clk), .rst(rst), .en(1'b1), .d((staged && !take_done) || move),   .q(staged));

    always @(posedge clk) begin
        if (load)
            spare <= {take_tel, in_word};
        if (move)
            stage <= spare;
    end

    // ------------------------------------------------------------------------
    // Fill side
    // ------------------------------------------------------------------------
    wire        in_packet, source, has_bytes, at_limit, closed, byte_zero, byte_last;

    // The source states are taken a cycle late. A word staged before its
    // source went down may then still be put, and a packet that it closes
    // was complete before the reset. The states of the staged word's source
    // and of the open packet's source are registered as such, each for the
    // word and the packet of the next cycle.
    wire        word_up, source_up;
    wire [2:0]  byte_index;
    wire [10:0] write_ptr, commit_ptr, read_ptr;
    wire [8:0]  length;
    wire        room;

    wire        word_sop  = stage[60];
    wire        word_eop  = stage[59];
    wire [2:0]  word_last = stage[58:56];

    // idle: drop words outside a packet, open on a start word
    wire        discard  = !in_packet && staged && !word_sop;
    wire        open_pkt = !in_packet && staged && word_sop && room;

    // in packet
    wire        restart   = in_packet && staged && word_sop && byte_zero && has_bytes;
    wire        overrun   = in_packet && at_limit;
    wire        lost_up   = in_packet && !source_up;
    wire        abort     = restart || overrun || lost_up;
    wire        put       = (open_pkt || in_packet) && staged && word_up && !abort;
    wire        word_done = put && byte_last;
    wire        close     = word_done && word_eop;

    assign take_done = discard || word_done || (lost_up && staged && stage[61] == source);

    // The packet state takes its close from registered terms rather than
    // from put. Wherever a packet opens or stays open, put is just a staged
    // word whose source is up, so the result is the same.
    wire        word_ends       = staged && word_up && byte_last && word_eop;
    wire        in_packet_next  = (open_pkt || (in_packet && !abort)) && !word_ends;
    // increments are formed ahead of the late put and only selected by it
    wire [10:0] write_ptr_step  = write_ptr + 1'b1;
    wire [2:0]  byte_step       = byte_index + 1'b1;
    wire [8:0]  length_step     = length + 1'b1;
    wire [10:0] write_ptr_next  = abort ? commit_ptr : put ? write_ptr_step : write_ptr;
    wire [10:0] commit_ptr_next = closed ? write_ptr : commit_ptr;
    wire [2:0]  byte_next       = (abort || word_done) ? 3'd0 : put ? byte_step : byte_index;
    wire [8:0]  length_next     = open_pkt ? {8'd0, put} : !in_packet ? 9'd0 : put ? length_step : length;
    wire        has_bytes_next  = open_pkt ? put : in_packet && (put || has_bytes);
    wire        at_limit_next   = !open_pkt && in_packet && (put ? (length == 9'd255) : at_limit);

    wire        next_word_tel   = move ? spare[61] : stage[61];
    wire        next_source_tel = open_pkt ? stage[61] : source;
    tmr_reg #(.W(2))  u_live       (.clk(clk), .rst(rst), .en(1'b1),
                                    .d({next_word_tel ? tel_up : ring_up, next_source_tel ? tel_up : ring_up}),
                                    .q({word_up, source_up}));
    tmr_reg           u_in_packet  (.clk(clk), .rst(rst), .en(1'b1), .d(in_packet_next),  .q(in_packet));
    tmr_reg           u_source     (.clk(clk), .rst(rst), .en(open_pkt), .d(stage[61]),    .q(source));
    tmr_reg #(.W(3))  u_byte_index (.clk(clk), .rst(rst), .en(1'b1), .d(byte_next),       .q(byte_index));
    tmr_reg #(.W(9))  u_length     (.clk(clk), .rst(rst), .en(1'b1), .d(length_next),     .q(length));
    tmr_reg           u_has_bytes  (.clk(clk), .rst(rst), .en(1'b1), .d(has_bytes_next),  .q(has_bytes));
    tmr_reg           u_at_limit   (.clk(clk), .rst(rst), .en(1'b1), .d(at_limit_next),   .q(at_limit));
    tmr_reg #(.W(11)) u_write_ptr  (.clk(clk), .rst(rst), .en(1'b1), .d(write_ptr_next),  .q(write_ptr));

    // The compares of the byte index are registered beside it. Each is formed
    // for every outcome of this cycle's put, and the word that follows a move
    // is compared before it is staged.
    wire [2:0]  next_word_last = move ? spare[58:56] : word_last;
    wire        zero_next      = (abort || word_done) || (!put && byte_zero) || (put && byte_index == 3'd7);
    wire        last_next      = (abort || word_done) ? (next_word_last == 3'd0) :
                                 put                  ? (byte_step == word_last) :
                                                        (byte_index == next_word_last);
    tmr_reg #(.INIT(1'b1)) u_byte_zero (.clk(clk), .rst(rst), .en(1'b1), .d(zero_next), .q(byte_zero));
    tmr_reg                u_byte_last (.clk(clk), .rst(rst), .en(1'b1), .d(last_next), .q(byte_last));

    // The commit pointer moves a cycle after the close, to the write pointer
    // that the eop byte has just advanced. No abort can fall in that cycle,
    // because the fill side is then outside a packet.
    tmr_reg           u_closed     (.clk(clk), .rst(rst), .en(1'b1), .d(close),           .q(closed));
    tmr_reg #(.W(11)) u_commit_ptr (.clk(clk), .rst(rst), .en(1'b1), .d(commit_ptr_next), .q(commit_ptr));

    // Room is judged one cycle late from the write pointer, which never lies
    // below the commit pointer, so a packet of 256 bytes always fits. Length
    // flags are kept beside the length to keep its compares off the put.
    wire [10:0] held = write_ptr - read_ptr;
    tmr_reg           u_room       (.clk(clk), .rst(rst), .en(1'b1), .d(held <= 11'd767), .q(room));

    // ------------------------------------------------------------------------
    // Byte buffer, 1024 x {eop, byte} with SEC-DED
    // ------------------------------------------------------------------------
    wire [7:0]  put_byte = stage[55 - 8 * byte_index -: 8];

    // buffer write one cycle after the put, encoded after its register
    reg         write_en;
    reg  [9:0]  write_addr;
    reg  [8:0]  write_data;
    wire [13:0] write_word;
    always @(posedge clk or posedge reset)
        if (reset)
            write_en <= 1'b0;
        else
            write_en <= put;
    always @(posedge clk) begin
        write_addr <= write_ptr[9:0];
        write_data <= {close, put_byte};
    end
    secded_enc #(.K(9)) u_enc (.data(write_data), .word(write_word));

    // prefetch, EBR register, fabric register, decode into a byte queue
    // Whether unread bytes remain is registered, from both outcomes of this
    // cycle's issue, to keep the pointer compare off the read enable. It sees
    // the commit pointer a cycle late, so the reader never reads the address
    // that the delayed write is filling.
    wire       valid_a, valid_c;
    wire [2:0] byte_count;
    wire       fetch;
    wire       unread;
    wire       queue_room;
    wire       issue = unread && queue_room;

    // Room in the byte queue for one more read is registered, from every
    // outcome of this cycle's issue and fetch.
    wire [3:0] queued     = {1'b0, byte_count} + valid_a + valid_c;
    wire       room_after = (issue == fetch) ? (queued < 4'd4) : issue ? (queued < 4'd3) : (queued < 4'd5);
    tmr_reg #(.INIT(1'b1)) u_queue_room (.clk(clk), .rst(rst), .en(1'b1), .d(room_after), .q(queue_room));

    // the incremented pointer is kept one issue ahead, so an issue only
    // selects it
    wire [10:0] read_ptr_step;
    wire        unread_step   = (read_ptr_step != commit_ptr);
    wire        unread_stay   = (read_ptr != commit_ptr);
    tmr_reg #(.W(11))               u_read_ptr  (.clk(clk), .rst(rst), .en(issue), .d(read_ptr_step),        .q(read_ptr));
    tmr_reg #(.W(11), .INIT(11'd1)) u_read_step (.clk(clk), .rst(rst), .en(issue), .d(read_ptr_step + 1'b1), .q(read_ptr_step));
    tmr_reg           u_unread   (.clk(clk), .rst(rst), .en(1'b1),  .d(issue ? unread_step : unread_stay), .q(unread));
    tmr_reg           u_valid_a  (.clk(clk), .rst(rst), .en(1'b1),  .d(issue),           .q(valid_a));
    tmr_reg           u_valid_c  (.clk(clk), .rst(rst), .en(1'b1),  .d(valid_a),         .q(valid_c));

    reg [13:0] buffer [0:1023];
    reg [13:0] buffer_q;
    reg [13:0] buffer_c;
    reg [9:0]  addr_q, addr_c;
    always @(posedge clk) begin
        if (write_en)
            buffer[write_addr] <= write_word;
        if (issue) begin
            buffer_q <= buffer[read_ptr[9:0]];
            addr_q   <= read_ptr[9:0];
        end
        buffer_c <= buffer_q;
        addr_c   <= addr_q;
    end

    wire [8:0] decoded;
    wire       decode_corrected, decode_uncorrectable;
    secded_dec #(.K(9)) u_dec (.word(buffer_c), .data(decoded), .corrected(decode_corrected),
                               .uncorrectable(decode_uncorrectable));

    wire [1:0] byte_head, byte_tail;
    tmr_reg #(.W(3)) u_byte_count (.clk(clk), .rst(rst), .en(1'b1),
                                   .d(byte_count + {2'd0, valid_c} - {2'd0, fetch}), .q(byte_count));
    tmr_reg #(.W(2)) u_byte_head  (.clk(clk), .rst(rst), .en(fetch),   .d(byte_head + 1'b1), .q(byte_head));
    tmr_reg #(.W(2)) u_byte_tail  (.clk(clk), .rst(rst), .en(valid_c), .d(byte_tail + 1'b1), .q(byte_tail));

    reg [20:0] byte_queue [0:3];
    always @(posedge clk)
        if (valid_c)
            byte_queue[byte_tail] <= {addr_c, decode_uncorrectable, decode_corrected, decoded};

    wire [20:0] front   = byte_queue[byte_head];
    wire [8:0]  fetched = front[8:0];

    // ------------------------------------------------------------------------
    // Send side, one byte per two cycles
    // ------------------------------------------------------------------------
    wire        active, half, in_sync, current_eop;
    wire [1:0]  sync_index;
    wire [8:0]  position;
    wire [7:0]  kind_head;
    wire [15:0] event_count;
    reg  [7:0]  current;

    wire available  = (byte_count != 3'd0);
    wire byte_end   = active && half;
    wire frame_end;
    wire start      = (!active || frame_end) && available;

    // A byte ends only in the second half of its two cycles, so whether it
    // ends the frame or fetches the next is formed in the first half and
    // registered. Nothing that the decision reads can change in between but
    // the byte count, which can only grow.
    wire available_ahead = available || valid_c;
    wire end_ahead       = active && !half && !in_sync && (current_eop || !available_ahead);
    wire fetch_ahead     = active && !half && !end_ahead && (!in_sync || sync_index == 2'd3);
    tmr_reg u_frame_end (.clk(clk), .rst(rst), .en(1'b1), .d(end_ahead),   .q(frame_end));
    tmr_reg u_fetch     (.clk(clk), .rst(rst), .en(1'b1), .d(fetch_ahead), .q(fetch));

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
    tmr_reg           u_current_eop (.clk(clk), .rst(rst), .en(start || fetch), .d(fetch && fetched[8]), .q(current_eop));

    // Header fields of the packet on the lanes, taken from current a cycle
    // after their fetch. The frame ends two cycles after its last fetch at
    // the earliest, so every field is in place before the frame is counted.
    wire [2:0] header_taken;
    tmr_reg #(.W(3)) u_header_taken (.clk(clk), .rst(rst), .en(1'b1),
                                     .d({fetch && position == 9'd5, fetch && position == 9'd4, fetch && position == 9'd0}),
                                     .q(header_taken));
    tmr_reg #(.W(8)) u_kind_head (.clk(clk), .rst(rst), .en(header_taken[0]), .d(current), .q(kind_head));
    tmr_reg #(.W(8)) u_count_hi  (.clk(clk), .rst(rst), .en(header_taken[1]), .d(current), .q(event_count[15:8]));
    tmr_reg #(.W(8)) u_count_lo  (.clk(clk), .rst(rst), .en(header_taken[2]), .d(current), .q(event_count[7:0]));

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

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (rst == 3'b000 && (queue_room != (queued < 4'd4) ||
                              frame_end != (byte_end && !in_sync && (current_eop || !available)) ||
                              fetch != (byte_end && !frame_end && (!in_sync || sync_index == 2'd3))))
            $error("%m: byte end flag differs from its terms");
    /* verilator lint_on SYNCASYNCNET */
`endif

    assign buffer_corrected     = fetch && front[9];
    assign buffer_uncorrectable = fetch && front[10];
    assign buffer_addr          = front[20:11];

    // ------------------------------------------------------------------------
    // Frame and event counters, board reset only
    // ------------------------------------------------------------------------
    // A sent frame is counted a cycle later. The flags and the event count
    // are held on the board reset like the counters, so a link reset in that
    // cycle loses nothing.
    wire        sent      = frame_end && current_eop;
    wire        event_pkt = sent && (kind_head[7:4] == 4'd1);
    wire [2:0]  sent_flags;
    wire [15:0] sent_count;
    tmr_reg #(.W(19)) u_sent (.clk(clk), .rst(brst), .en(1'b1),
                              .d({event_pkt && kind_head[3:0] == 4'd1, event_pkt && kind_head[3:0] == 4'd0, sent, event_count}),
                              .q({sent_flags, sent_count}));
    wire [31:0] add_a = sent_flags[1] ? {16'd0, sent_count} : 32'd0;
    wire [31:0] add_b = sent_flags[2] ? {16'd0, sent_count} : 32'd0;

    tmr_reg #(.W(32)) u_frames   (.clk(clk), .rst(brst), .en(1'b1), .d(frames + {31'd0, sent_flags[0]}), .q(frames));
    tmr_reg #(.W(32)) u_events_a (.clk(clk), .rst(brst), .en(1'b1), .d(events_a + add_a),      .q(events_a));
    tmr_reg #(.W(32)) u_events_b (.clk(clk), .rst(brst), .en(1'b1), .d(events_b + add_b),      .q(events_b));

    // Quiet while no word waits at the input or in the stages, the buffer is
    // empty and the lanes are idle. It follows the event counters by a
    // cycle, so a quiet snapshot never carries a count that misses a frame.
    wire empty_now;
    tmr_reg #(.W(1), .INIT(1'b1)) u_empty_now (.clk(clk), .rst(rst), .en(1'b1),
        .d(!ring_valid && !spare_valid && !staged && !in_packet && !load_open && held == 11'd0 &&
           !valid_a && !valid_c && byte_count == 3'd0 && !active),
        .q(empty_now));
    tmr_reg #(.W(1), .INIT(1'b1)) u_quiet (.clk(clk), .rst(rst), .en(1'b1), .d(empty_now), .q(quiet));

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
