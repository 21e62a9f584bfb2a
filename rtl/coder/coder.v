// ============================================================================
// coder.v
// Delta and run-length event coder with packet framing
// ============================================================================

module coder #(
    parameter HEAD = 0
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [2:0]   brst,

    input  wire [2:0]   in_valid,
    input  wire [5:0]   in_kind,
    input  wire [19:0]  in_time,
    input  wire [8:0]   in_x,
    input  wire [7:0]   in_y,
    input  wire         in_pol,
    input  wire [1:0]   in_check,

    output reg          cnt_coded,
    output reg          cnt_packets,
    output wire [2:0]   commit_done,
    output reg          cnt_drop_token,
    output reg  [15:0]  cnt_drop_full_add,
    output reg  [15:0]  cnt_drop_reset_add,

    output wire [2:0]   word_valid,
    output reg  [60:0]  word_data,
    input  wire [10:0]  fifo_level,
    input  wire         fifo_up,
    input  wire [15:0]  fifo_loss_add,
    input  wire         fifo_report_request,
    input  wire [7:0]   fifo_report_ram,
    input  wire [15:0]  fifo_report_addr,
    input  wire [1:0]   fifo_report_type,
    output reg          fifo_report_seen,

    output reg          err_valid,
    output reg  [7:0]   err_ram,
    output reg  [15:0]  err_addr,
    output reg  [1:0]   err_type
);
`include "token.vh"
    localparam [5:0] EVENT = KIND_EVENT, COMMIT = KIND_COMMIT;
    localparam [5:0] LOST  = KIND_LOST,  JOIN   = KIND_JOIN;

    localparam [7:0] RAM_BODY = 8'd54;
    localparam [7:0] RAM_DESC = 8'd55;

    wire reset, in_valid_vote;
    tmr_vote3 u_reset (.in(rst), .out(reset)), u_in_valid_vote (.in(in_valid), .out(in_valid_vote));

    // ========================================================================
    // Input register
    // ========================================================================
    reg  [5:0]  i_kind;
    reg  [19:0] i_time;
    reg  [8:0]  i_x;
    reg  [7:0]  i_y;
    reg         i_pol;
    reg  [1:0]  i_check;
    wire        i_valid;

    tmr_reg #(.W(1)) u_i_valid (.clk(clk), .rst(rst), .en(1'b1), .d(in_valid_vote), .q(i_valid));
    always @(posedge clk) begin
        i_kind   <= token_kind(in_kind);
        i_time   <= token_time(in_kind, in_check, in_time, in_x, in_y, in_pol);
        i_x      <= in_x;
        i_y      <= in_y;
        i_pol    <= in_pol;
        i_check  <= in_check;
    end

    // ========================================================================
    // Code selection against the previous event
    // ========================================================================
    wire        i_keep  = token_good(i_kind, i_check, i_time, i_x, i_y, i_pol);
    wire        i_event = i_valid && i_keep && (i_kind == EVENT);
    wire [19:0] prev_time;
    wire [8:0]  prev_x;
    wire [7:0]  prev_y;
    wire        prev_pol;

    tmr_reg #(.W(38), .INIT(38'd0)) u_prev (.clk(clk), .rst(rst), .en(i_event),
        .d({i_time, i_x, i_y, i_pol}), .q({prev_time, prev_x, prev_y, prev_pol}));

    wire [19:0] i_dt = i_time - prev_time;
    wire [9:0]  i_dx = {1'b0, i_x} - {1'b0, prev_x};
    wire [8:0]  i_dy = {1'b0, i_y} - {1'b0, prev_y};
    wire        i_same = (i_time == prev_time) && (i_y == prev_y) && (i_pol == prev_pol);

    // deltas are registered before the code choice
    reg  [5:0]  p_kind;
    reg  [19:0] p_time;
    reg  [8:0]  p_x;
    reg  [7:0]  p_y;
    reg         p_pol, p_same;
    reg  [19:0] dt;
    reg  [9:0]  dx;
    reg  [8:0]  dy;
    wire        p_valid;

    tmr_reg #(.W(1)) u_p_valid (.clk(clk), .rst(rst), .en(1'b1), .d(i_valid && i_keep), .q(p_valid));
    always @(posedge clk) begin
        p_kind   <= i_kind;
        p_time   <= i_time;
        p_x      <= i_x;
        p_y      <= i_y;
        p_pol    <= i_pol;
        p_same   <= i_same;
        dt       <= i_dt;
        dx       <= i_dx;
        dy       <= i_dy;
    end

    wire dt_fits = (dt[19:4] == 16'd0);
    wire dx_fits = (dx[9:4] == 6'd0) || (dx[9:4] == 6'h3F);
    wire dy_fits = (dy[8:4] == 5'd0) || (dy[8:4] == 5'h1F);
    wire fits    = dt_fits && dx_fits && dy_fits;
    wire follows = p_same && (dx == 10'd1);
    wire [2:0] p_len = follows ? 3'd1 : fits ? 3'd2 : 3'd5;

    // Flush is tested against the open packet's base time, or against the
    // previous event when that event opened the packet one cycle earlier.
    wire [19:0] base;
    wire [19:0] since_base  = p_time - base;
    wire        flush_base  = (since_base[19:6] != 14'd0) || (since_base[5:4] == 2'b11);
    wire        flush_prev  = (dt[19:6] != 14'd0) || (dt[5:4] == 2'b11);

    // ========================================================================
    // Packet control
    // ========================================================================
    reg         m_is_event, m_is_lost, m_is_join, m_is_commit;
    reg  [19:0] m_time;
    reg  [8:0]  m_x;
    reg  [7:0]  m_y;
    reg         m_pol;
    reg         m_follows, m_fits, m_flush_base, m_flush_prev;
    reg  [18:0] m_dt;
    reg  [4:0]  m_dx, m_dy;
    reg  [2:0]  m_len;
    wire        m_valid;

    tmr_reg #(.W(1)) u_m_valid (.clk(clk), .rst(rst), .en(1'b1), .d(p_valid), .q(m_valid));
    always @(posedge clk) begin
        m_is_event   <= p_kind == EVENT;
        m_is_lost    <= kind_is(p_kind, LOST);
        m_is_join    <= kind_is(p_kind, JOIN);
        m_is_commit  <= kind_is(p_kind, COMMIT);
        m_time       <= p_time;
        m_x          <= p_x;
        m_y          <= p_y;
        m_pol        <= p_pol;
        m_follows    <= follows;
        m_fits       <= fits;
        m_dt         <= dt[18:0];
        m_dx         <= dx[4:0];
        m_dy         <= dy[4:0];
        m_flush_base <= flush_base;
        m_flush_prev <= flush_prev;
        m_len        <= p_len;
    end

    wire        open, join_flag, after_join, run_active, opened_last;
    wire [1:0]  slot, next_slot;
    wire [7:0]  body_bytes;
    wire [15:0] events;
    wire [5:0]  run_len;
    wire [2:0]  run_lane, fill, body_over;
    wire [5:0]  word;
    wire [2:0]  free_slots;
    wire        slot_release;

    wire m_event = m_valid && m_is_event;
    wire m_lost  = m_valid && m_is_lost;
    wire m_join  = m_valid && m_is_join;

    wire flush       = open && (opened_last ? m_flush_prev : m_flush_base);
    wire open_now    = open && !flush;
    // The run flag drops when the run length reaches 63, so extend needs no
    // length compare.
    wire extend      = m_event && open_now && m_follows && run_active;
    // The size test is held in the packet state as one flag per code length
    // (1, 2 and 5 bytes), to keep the body length compare off the decision.
    wire size_over   = m_follows ? body_over[0] : m_fits ? body_over[1] : body_over[2];
    wire append      = m_event && open_now && !extend && !size_over;
    wire size_close  = m_event && open_now && !extend && size_over;
    wire lost_close  = m_lost && open_now;
    wire flush_close = m_valid && flush;
    wire close       = flush_close || size_close || lost_close;
    wire need_open   = (m_event && !open_now) || size_close;
    wire do_open     = need_open && (free_slots != 3'd0);
    wire slot_drop   = need_open && (free_slots == 3'd0);

    // codes are formed after the register, away from the delta compares
    reg [39:0] m_code;
    always @(*)
        if (m_follows)
            m_code = {8'h80, 32'd0};
        else if (m_fits)
            m_code = {1'b0, m_pol, m_dt[3:0], m_dx, m_dy, 24'd0};
        else
            m_code = {3'b110, m_pol, m_x, m_y, m_dt};

    // word assembly, a run byte that completes a word holds that word
    wire [3:0] total      = {1'b0, fill} + {1'b0, m_len};
    wire       run_start  = m_follows;
    wire       hold_word  = run_start && (total == 4'd7);
    wire       write_word = append && (total >= 4'd7) && !hold_word;
    wire [3:0] fill_after = write_word ? total - 4'd7 : total;
    wire [3:0] lane_wrapped = total - 4'd8;
    wire [3:0] lane_kept    = total - 4'd1;
    wire [5:0] word_after   = word + 6'd1;

    // body length after an append, tested against 240 less each code length
    wire [7:0] appended_bytes = body_bytes + {5'd0, m_len};
    wire [2:0] appended_over  = {appended_bytes > 8'd235, appended_bytes > 8'd238, appended_bytes > 8'd239};

    reg         next_open, next_join_flag, next_after_join, next_run_active;
    reg  [1:0]  next_slot_d, next_next_slot;
    reg  [7:0]  next_bytes;
    reg  [15:0] next_events;
    reg  [19:0] next_base;
    reg  [5:0]  next_run_len;
    reg  [2:0]  next_run_lane, next_fill, next_over;
    reg  [5:0]  next_word;

    always @(*) begin
        next_open       = open;
        next_slot_d     = slot;
        next_next_slot  = next_slot;
        next_bytes      = body_bytes;
        next_over       = body_over;
        next_events     = events;
        next_base       = base;
        next_join_flag  = join_flag;
        next_after_join = after_join || m_join;
        next_run_active = run_active;
        next_run_len    = run_len;
        next_run_lane   = run_lane;
        next_fill       = fill;
        next_word       = word;

        if (close) begin
            next_open       = 1'b0;
            next_run_active = 1'b0;
        end

        if (do_open) begin
            next_open       = 1'b1;
            next_slot_d     = next_slot;
            next_next_slot  = next_slot + 2'd1;
            next_bytes      = 8'd5;
            next_over       = 3'd0;
            next_events     = 16'd1;
            next_base       = m_time;
            next_join_flag  = after_join;
            next_after_join = 1'b0;
            next_run_active = 1'b0;
            next_fill       = 3'd5;
            next_word       = 6'd0;
        end else if (append) begin
            next_bytes      = appended_bytes;
            next_over       = appended_over;
            next_events     = events + 16'd1;
            next_run_active = run_start;
            next_run_len    = 6'd0;
            next_run_lane   = write_word ? lane_wrapped[2:0] : lane_kept[2:0];
            next_fill       = fill_after[2:0];
            next_word       = write_word ? word_after : word;
        end else if (extend) begin
            next_events     = events + 16'd1;
            next_run_len    = run_len + 6'd1;
            next_run_active = run_len != 6'd62;
        end
    end

    tmr_reg #(.W(74), .INIT(74'd0)) u_packet (
        .clk(clk), .rst(rst), .en(m_valid),
        .d({next_open, next_slot_d, next_next_slot, next_bytes, next_over, next_events, next_base, next_join_flag,
            next_after_join, next_run_active, next_run_len, next_run_lane, next_fill, next_word, do_open}),
        .q({open, slot, next_slot, body_bytes, body_over, events, base, join_flag,
            after_join, run_active, run_len, run_lane, fill, word, opened_last}));

    wire [2:0] free_next = free_slots - {2'd0, do_open} + {2'd0, slot_release};
    tmr_reg #(.W(3), .INIT(4)) u_free (.clk(clk), .rst(rst), .en(do_open || slot_release),
        .d(free_next), .q(free_slots));

    wire coded_pulse, packet_pulse, commit_pulse, drop_token_pulse;
    tmr_reg #(.W(4)) u_pulses (.clk(clk), .rst(rst), .en(1'b1),
        .d({do_open || append || extend, close, m_valid && m_is_commit, i_valid && !i_keep}),
        .q({coded_pulse, packet_pulse, commit_pulse, drop_token_pulse}));

    // boundary register towards the host
    pipe_copies u_commit_done (.clk(clk), .rst(rst), .d({3{commit_pulse}}), .q(commit_done));

    always @(posedge clk or posedge reset)
        if (reset) begin
            cnt_coded      <= 1'b0;
            cnt_packets    <= 1'b0;
            cnt_drop_token <= 1'b0;
        end else begin
            cnt_coded      <= coded_pulse;
            cnt_packets    <= packet_pulse;
            cnt_drop_token <= drop_token_pulse;
        end

    // ------------------------------------------------------------------------
    // Descriptor RAM
    // ------------------------------------------------------------------------
    wire [3:0]  close_flags = {flush_close, size_close, lost_close, join_flag};
    wire [48:0] desc_data   = {events, close_flags, base, word, fill};
    wire [55:0] desc_write;
    secded_enc #(.K(49)) u_desc_enc (.data(desc_data), .word(desc_write));

    reg [55:0] desc_mem [0:3];
    always @(posedge clk)
        if (close)
            desc_mem[slot] <= desc_write;

    // ========================================================================
    // Word assembly
    // ========================================================================
    reg  [2:0]  d_fill, d_run_lane;
    reg  [39:0] d_code, d_first;
    reg  [2:0]  d_close_fill;
    reg  [7:0]  d_close_addr, d_addr;
    reg  [7:0]  d_run_byte;
    wire        d_close, d_append, d_open, d_write, d_extend;

    tmr_reg #(.W(5)) u_d_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({close, do_open || append, do_open, write_word, extend}),
        .q({d_close, d_append, d_open, d_write, d_extend}));

    always @(posedge clk) begin
        d_fill       <= do_open ? 3'd0 : fill;
        d_code       <= m_code;
        d_first      <= {3'b110, m_pol, m_x, m_y, 19'd0};
        d_close_fill <= fill;
        d_close_addr <= {slot, word};
        d_addr       <= {do_open ? next_slot : slot, word};
        d_run_lane   <= run_lane;
        d_run_byte   <= {2'b10, run_len + 6'd1};
    end

    reg  [55:0] current;
    // 14-lane window of the current word and the new code bytes, which are
    // zero past the code length
    wire [111:0] keep   = ~({112{1'b1}} >> (8 * d_fill));
    wire [39:0]  code   = d_open ? d_first : d_code;
    wire [111:0] window = ({current, 56'd0} & keep) | ({code, 72'd0} >> (8 * d_fill));

    reg [55:0] current_next;
    always @(*) begin
        current_next = current;
        if (d_append)
            current_next = d_write ? {window[55:16], 16'd0} : window[111:56];
        if (d_extend)
            current_next[55 - 8*d_run_lane -: 8] = d_run_byte;
    end

    // The word being assembled is a data register, as the codes before it.
    always @(posedge clk)
        if (d_append || d_extend)
            current <= current_next;

    // ------------------------------------------------------------------------
    // Body RAM write
    // ------------------------------------------------------------------------
    reg  [7:0]  w_addr;
    reg  [55:0] w_data;
    wire        w_write, w_closed;

    tmr_reg #(.W(2)) u_w_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({(d_close && d_close_fill != 3'd0) || (d_append && d_write), d_close}),
        .q({w_write, w_closed}));

    always @(posedge clk) begin
        w_addr <= d_close ? d_close_addr : d_addr;
        w_data <= d_close ? current : window[111:56];
    end

    wire [62:0] body_write;
    secded_enc #(.K(56)) u_body_enc (.data(w_data), .word(body_write));

    reg [62:0] body_mem [0:255];
    always @(posedge clk)
        if (w_write)
            body_mem[w_addr] <= body_write;

    // ========================================================================
    // Packet copy into the FIFO
    // ========================================================================
    localparam [3:0] S_IDLE  = 4'd0;
    localparam [3:0] S_DESC  = 4'd1;
    localparam [3:0] S_PREP  = 4'd2;
    localparam [3:0] S_ROOM  = 4'd3;
    localparam [3:0] S_CHECK = 4'd4;
    localparam [3:0] S_FEED  = 4'd5;
    localparam [3:0] S_DRAIN = 4'd6;
    localparam [3:0] S_TAIL  = 4'd7;
    localparam [3:0] S_DONE  = 4'd8;

    wire [3:0]  state;
    wire [2:0]  closed;
    wire [1:0]  copy_slot;
    wire [7:0]  pkt_seq;
    wire [5:0]  feed;
    wire        second_tail;
    wire        poison;

    // closed packets waiting for the copy
    wire take = ((state == S_IDLE) || (state == S_DONE)) && (closed != 3'd0);
    tmr_reg #(.W(3)) u_closed (.clk(clk), .rst(rst), .en(w_closed || take),
        .d(closed + {2'd0, w_closed} - {2'd0, take}), .q(closed));

    // descriptor read
    // the read runs one slot ahead while the last copy finishes
    reg [55:0] desc_q;
    always @(posedge clk)
        desc_q <= desc_mem[(state == S_DONE) ? copy_slot + 2'd1 : copy_slot];

    wire [48:0] desc_read;
    wire        desc_corrected, desc_uncorrectable;
    secded_dec #(.K(49)) u_desc_dec (.word(desc_q), .data(desc_read),
        .corrected(desc_corrected), .uncorrectable(desc_uncorrectable));

    // decoder flags are registered before they steer the copy
    reg desc_fixed, desc_bad;
    always @(posedge clk) begin
        desc_fixed <= (state == S_DESC) && desc_corrected;
        desc_bad   <= (state == S_DESC) && desc_uncorrectable;
    end

    // header fields
    reg  [15:0] hdr_events;
    reg  [3:0]  hdr_flags;
    reg  [19:0] hdr_base;
    always @(posedge clk)
        if (state == S_DESC)
            {hdr_events, hdr_flags, hdr_base} <= desc_read[48:9];

    // copy sizes: L = 12 + n bytes, in Lq whole words and r bytes over
    wire [15:0] cp_events;
    wire [5:0]  cp_word;
    wire [2:0]  cp_fill;
    tmr_reg #(.W(25)) u_cp_desc (.clk(clk), .rst(rst), .en(state == S_DESC),
        .d({desc_read[48:33], desc_read[8:0]}), .q({cp_events, cp_word, cp_fill}));

    reg [2:0] over_bytes;
    always @(*)
        case (cp_fill)
            3'd0: over_bytes = 3'd5;
            3'd1: over_bytes = 3'd6;
            3'd2: over_bytes = 3'd0;
            3'd3: over_bytes = 3'd1;
            3'd4: over_bytes = 3'd2;
            3'd5: over_bytes = 3'd3;
            3'd6: over_bytes = 3'd4;
            default: over_bytes = 3'd5;
        endcase

    wire [5:0] whole_words = cp_word + 6'd1 + {5'd0, cp_fill >= 3'd2};
    wire [5:0] body_words  = cp_word + {5'd0, cp_fill != 3'd0};

    wire [5:0] cp_lq, cp_groups, cp_nw;
    wire [2:0] cp_r;
    tmr_reg #(.W(21)) u_cp_size (.clk(clk), .rst(rst), .en(state == S_PREP),
        .d({whole_words, over_bytes, whole_words + {5'd0, over_bytes != 3'd0}, body_words}),
        .q({cp_lq, cp_r, cp_groups, cp_nw}));

    // CRC register start value for p = (7 - r) mod 7 leading zero bytes
    reg [31:0] crc_start;
    always @(*)
        case (cp_r)
            3'd0:    crc_start = 32'hFFFFFFFF;
            3'd1:    crc_start = 32'hAF4C9D16;
            3'd2:    crc_start = 32'hF47BF9CC;
            3'd3:    crc_start = 32'h9226F562;
            3'd4:    crc_start = 32'hA32E2681;
            3'd5:    crc_start = 32'h9A1C9D90;
            default: crc_start = 32'hF0958FD9;
        endcase

    // The FIFO stands beside the ring, and its level arrives up to five
    // cycles late while words go out one a cycle, so the room test keeps
    // FIFO_SLACK words spare. The test is registered and read one state
    // later.
    localparam [10:0] FIFO_SLACK = 11'd8;

    reg [10:0] room_limit;
    reg        room_ok;
    always @(posedge clk) begin
        if (state == S_PREP)
            room_limit <= 11'd1024 - FIFO_SLACK - {5'd0, whole_words} - ((over_bytes >= 3'd4) ? 11'd2 : 11'd1);
        room_ok <= (fifo_level <= room_limit);
    end
    wire go_copy  = (state == S_CHECK) && fifo_up && room_ok;
    wire go_full  = (state == S_CHECK) && fifo_up && !room_ok;
    wire go_reset = (state == S_CHECK) && !fifo_up;

    // ------------------------------------------------------------------------
    // Word stream: two header words, then the body words
    // ------------------------------------------------------------------------
    wire       f1_valid, f2_valid, fx_valid;
    wire [1:0] fy_flags;
    reg  [5:0] f1_index, f2_index, fx_index, fy_index;

    wire feeding = (state == S_FEED);
    tmr_reg #(.W(1)) u_f1 (.clk(clk), .rst(rst), .en(1'b1), .d(feeding), .q(f1_valid));
    tmr_reg #(.W(1)) u_f2 (.clk(clk), .rst(rst), .en(1'b1), .d(f1_valid), .q(f2_valid));

    reg [62:0] body_read, body_q;
    always @(posedge clk) begin
        body_read <= body_mem[{copy_slot, feed - 6'd2}];
        body_q    <= body_read;
        f1_index  <= feed;
        f2_index  <= f1_index;
    end

    wire [55:0] body_word;
    wire        body_corrected, body_uncorrectable;
    secded_dec #(.K(56)) u_body_dec (.word(body_q), .data(body_word),
        .corrected(body_corrected), .uncorrectable(body_uncorrectable));

    // whether the word read is part of the body, one stage early
    wire [5:0] f1_body = f1_index - 6'd2;
    reg  [5:0] f2_body;
    reg        f2_in_body;
    always @(posedge clk) begin
        f2_body    <= f1_body;
        f2_in_body <= (f1_index >= 6'd2) && (f1_body < cp_nw);
    end
    wire f2_stored = f2_valid && f2_in_body;

    wire [7:0] kind_head = {4'd1, HEAD[3:0]};
    // body length n = 7 words + fill
    wire [7:0]  hdr_bytes  = {cp_word, 2'd0} + {1'b0, cp_word, 1'b0} + {2'd0, cp_word} + {5'd0, cp_fill};
    wire [55:0] head_early = {16'd0, kind_head, pkt_seq, 8'd0, hdr_bytes, hdr_events[15:8]};
    wire [55:0] head_late  = {hdr_events[7:0], 12'd0, hdr_flags, 12'd0, hdr_base};

    reg [55:0] item, item_prev, item_prev2;
    always @(posedge clk) begin
        if (f2_index == 6'd0)
            item <= head_early;
        else if (f2_index == 6'd1)
            item <= head_late;
        else
            item <= f2_stored ? body_word : 56'd0;
        item_prev  <= item;
        item_prev2 <= item_prev;
        fx_index   <= f2_index;
    end
    tmr_reg #(.W(1)) u_fx (.clk(clk), .rst(rst), .en(1'b1), .d(f2_valid), .q(fx_valid));

    // S word k = f - 1 and the CRC group that ends in it
    wire [55:0] s_word      = {item_prev[39:0], item[55:40]};
    wire [55:0] s_word_prev = (fx_index <= 6'd1) ? 56'd0 : {item_prev2[39:0], item_prev[55:40]};
    wire [111:0] s_pair     = {s_word_prev, s_word};

    reg [55:0] group;
    always @(*)
        case (cp_r)
            3'd0:    group = s_pair[55:0];
            3'd1:    group = s_pair[103:48];
            3'd2:    group = s_pair[95:40];
            3'd3:    group = s_pair[87:32];
            3'd4:    group = s_pair[79:24];
            3'd5:    group = s_pair[71:16];
            default: group = s_pair[63:8];
        endcase

    reg [55:0] y_word, y_group;
    always @(posedge clk) begin
        y_word   <= s_word;
        y_group  <= group;
        fy_index <= fx_index - 6'd1;
    end
    wire fx_word = fx_valid && (fx_index != 6'd0);
    tmr_reg #(.W(2)) u_fy (.clk(clk), .rst(rst), .en(1'b1), .d({fx_word, fx_index == 6'd1}), .q(fy_flags));

    // ------------------------------------------------------------------------
    // CRC-32, reflected, seven bytes a cycle
    // ------------------------------------------------------------------------
    // Each next-state bit is a fixed parity of the 88 bits {crc, data}; the
    // masks are worked out at elaboration so synthesis sees flat XOR trees.
    function [87:0] crc_mask;
        input [4:0]   bit_index;
        integer source, b, i;
        reg [31:0] c;
        reg [55:0] data;
        begin
            crc_mask = 88'd0;
            for (source = 0; source < 88; source = source + 1) begin
                c    = (source >= 56) ? (32'd1 << (source - 56)) : 32'd0;
                data = (source < 56) ? (56'd1 << source) : 56'd0;
                for (b = 0; b < 7; b = b + 1) begin
                    c = c ^ {24'd0, data[55 - 8*b -: 8]};
                    for (i = 0; i < 8; i = i + 1)
                        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
                end
                crc_mask[source] = c[bit_index];
            end
        end
    endfunction

    reg  [31:0] crc;
    wire [31:0] crc_next;
    genvar crc_bit;
    generate
        for (crc_bit = 0; crc_bit < 32; crc_bit = crc_bit + 1) begin : g_crc
            localparam [87:0] MASK = crc_mask(crc_bit[4:0]);
            assign crc_next[crc_bit] = ^({crc, y_group} & MASK);
        end
    endgenerate

    always @(posedge clk)
        if (go_copy)
            crc <= crc_start;
        else if (fy_flags[1])
            crc <= crc_next;

    wire [31:0] crc_value = poison ? crc : ~crc;

    // ------------------------------------------------------------------------
    // FIFO words
    // ------------------------------------------------------------------------
    wire y_last  = fy_flags[1] && (fy_index == cp_groups - 6'd1);
    wire y_whole = fy_flags[1] && (fy_index < cp_lq);

    reg [55:0] tail;
    always @(posedge clk)
        if (fy_flags[1] && fy_index == cp_lq)
            tail <= y_word;

    wire [55:0] tail_mask  = ~(56'hFFFFFFFFFFFFFF >> (8 * cp_r));
    wire [87:0] crc_spread = {crc_value, 56'd0} >> (8 * cp_r);
    wire [55:0] tail_first = (tail & tail_mask) | crc_spread[87:32];
    wire [55:0] tail_next  = {crc_spread[31:0], 24'd0};

    reg  [60:0] fw_data;
    wire        fw_valid;
    reg         fw_next;
    reg  [60:0] fw_data_next;
    always @(*) begin
        fw_next      = 1'b0;
        fw_data_next = fw_data;
        if (y_whole) begin
            fw_next      = 1'b1;
            fw_data_next = {fy_flags[0], 1'b0, 3'd6, y_word};
        end else if (state == S_TAIL && !second_tail) begin
            fw_next      = 1'b1;
            fw_data_next = (cp_r <= 3'd3) ? {2'b01, cp_r + 3'd3, tail_first} : {2'b00, 3'd6, tail_first};
        end else if (state == S_TAIL && second_tail) begin
            fw_next      = 1'b1;
            fw_data_next = {2'b01, cp_r - 3'd4, tail_next};
        end
    end

    tmr_reg #(.W(1)) u_fw_valid (.clk(clk), .rst(rst), .en(1'b1), .d(fw_next), .q(fw_valid));
    always @(posedge clk)
        fw_data <= fw_data_next;

    // boundary register towards the intake FIFO beside the ring
    pipe_copies u_word_valid (.clk(clk), .rst(rst), .d({3{fw_valid}}), .q(word_valid));

    always @(posedge clk)
        word_data <= fw_data;

    // ------------------------------------------------------------------------
    // Copy pkt_seq
    // ------------------------------------------------------------------------
    reg [3:0] state_next;
    always @(*) begin
        state_next = state;
        case (state)
            S_IDLE:  if (take) state_next = S_DESC;
            S_DESC:  state_next = S_PREP;
            S_PREP:  state_next = desc_bad ? S_DONE : S_ROOM;
            S_ROOM:  state_next = S_CHECK;
            S_CHECK: state_next = go_copy ? S_FEED : S_DONE;
            S_FEED:  if (feed == cp_groups) state_next = S_DRAIN;
            S_DRAIN: if (y_last) state_next = S_TAIL;
            S_TAIL:  if (second_tail || cp_r <= 3'd3) state_next = S_DONE;
            default: state_next = take ? S_DESC : S_IDLE;
        endcase
    end

    tmr_reg #(.W(4)) u_state (.clk(clk), .rst(rst), .en(1'b1), .d(state_next), .q(state));
    tmr_reg #(.W(6)) u_feed (.clk(clk), .rst(rst), .en(go_copy || feeding),
        .d(go_copy ? 6'd0 : feed + 6'd1), .q(feed));
    tmr_reg #(.W(1)) u_second (.clk(clk), .rst(rst), .en(state == S_TAIL || go_copy),
        .d(state == S_TAIL), .q(second_tail));

    wire done = (state == S_DONE);
    assign slot_release = done;
    tmr_reg #(.W(10)) u_copy_count (.clk(clk), .rst(rst), .en(done),
        .d({copy_slot + 2'd1, pkt_seq + 8'd1}), .q({copy_slot, pkt_seq}));

    // poison the CRC on a bad body word
    reg       body_fixed, bad_body;
    reg [5:0] body_error_at;
    always @(posedge clk) begin
        body_fixed    <= f2_stored && body_corrected;
        bad_body      <= f2_stored && body_uncorrectable;
        body_error_at <= f2_body;
    end
    tmr_reg #(.W(1)) u_copy_flags (.clk(clk), .rst(rst), .en(go_copy || bad_body),
        .d(!go_copy && (poison || bad_body)), .q(poison));

    wire [15:0] full_add  = go_full ? cp_events : 16'd0;
    wire [15:0] reset_add = go_reset ? cp_events : 16'd0;
    wire        slot_lost = m_event && slot_drop;

    // ------------------------------------------------------------------------
    // Reset losses
    // ------------------------------------------------------------------------
    // Packets that the intake FIFO lost to its reset are counted there and
    // added to the packets refused here while the FIFO was down. This path is
    // kept on the board reset, so the losses of a core reset still arrive.
    wire        board_reset;
    wire [23:0] pending_loss;
    reg  [15:0] reset_add_q, fifo_loss_q;
    reg  [23:0] loss_in;
    tmr_vote3 u_board_reset (.in(brst), .out(board_reset));
    always @(posedge clk or posedge board_reset)
        if (board_reset) begin
            reset_add_q <= 16'd0;
            fifo_loss_q <= 16'd0;
            loss_in     <= 24'd0;
        end else begin
            reset_add_q <= reset_add;
            fifo_loss_q <= fifo_loss_add;
            loss_in     <= {8'd0, reset_add_q} + {8'd0, fifo_loss_q};
        end

    // reset losses are handed out at most 65,535 events a cycle
    wire        loss_big     = (pending_loss[23:16] != 8'd0);
    wire [15:0] loss_out     = loss_big ? 16'hFFFF : pending_loss[15:0];
    wire [23:0] loss_left    = loss_big ? pending_loss - 24'h00FFFF : 24'd0;
    tmr_reg #(.W(24)) u_pending_loss (.clk(clk), .rst(brst), .en(1'b1), .d(loss_left + loss_in), .q(pending_loss));

    always @(posedge clk or posedge reset)
        if (reset)
            cnt_drop_full_add <= 16'd0;
        else
            cnt_drop_full_add <= full_add + {15'd0, slot_lost};

    always @(posedge clk or posedge board_reset)
        if (board_reset)
            cnt_drop_reset_add <= 16'd0;
        else
            cnt_drop_reset_add <= loss_out;

    // ------------------------------------------------------------------------
    // FIFO read errors
    // ------------------------------------------------------------------------
    // The intake FIFO offers one queued read error at a time with its address
    // and RAM, and holds it until the toggle returned here reaches it.
    wire core_seen;
    wire fifo_report;
    wire desc_report = desc_fixed || desc_bad;
    wire body_report = body_fixed || bad_body;
    wire fifo_take   = fifo_report && !desc_report && !body_report;
    tmr_reg #(.W(1)) u_core_seen (.clk(clk), .rst(brst), .en(fifo_take), .d(fifo_report_request), .q(core_seen));
    assign fifo_report = (fifo_report_request != core_seen);

    always @(posedge clk)
        fifo_report_seen <= core_seen;

    // ------------------------------------------------------------------------
    // Error report
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge reset)
        if (reset) begin
            err_valid <= 1'b0;
            err_ram   <= 8'd0;
            err_addr  <= 16'd0;
            err_type  <= 2'd0;
        end else begin
            err_valid <= desc_report || body_report || fifo_take;
            if (desc_report) begin
                err_ram  <= RAM_DESC;
                err_addr <= {14'd0, copy_slot};
                err_type <= desc_bad ? 2'd2 : 2'd1;
            end else if (body_report) begin
                err_ram  <= RAM_BODY;
                err_addr <= {8'd0, copy_slot, body_error_at};
                err_type <= bad_body ? 2'd2 : 2'd1;
            end else begin
                err_ram  <= fifo_report_ram;
                err_addr <= fifo_report_addr;
                err_type <= fifo_report_type;
            end
        end

    wire unused = &{1'b0, item_prev2[55:40], since_base[3:0], fill_after[3], lane_wrapped[3], lane_kept[3],
                        window[15:0], s_pair[111:104], m_len[2]};
endmodule
