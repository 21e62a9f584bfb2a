// ============================================================================
// rx_word.v
// Sensor word alignment, checks, time extension and lock
// ============================================================================

module rx_word (
    input  wire        clk,
    input  wire [2:0]  rst,
    input  wire [2:0]  brst,

    input  wire [15:0] nibble,

    input  wire        fifo_up,
    input  wire [9:0]  fifo_level,
    output wire        tok_valid,
    output wire [43:0] tok_data,

    output wire [11:0] bad_gray,
    output wire [11:0] resync_gray,
    output wire [11:0] reset_gray,
    output wire [2:0]  presence
);
`include "token.vh"
    localparam [2:0] HUNT = 3'b001, CONFIRM = 3'b010, LOCK = 3'b100;

    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Word checks
    // ------------------------------------------------------------------------
    function [5:0] crc6;
        input [25:0] data;
        integer i;
        reg feedback;
        begin
            crc6 = 6'd0;
            for (i = 25; i >= 0; i = i - 1) begin
                feedback = crc6[5] ^ data[i];
                crc6 = {crc6[4:0], 1'b0} ^ (feedback ? 6'h03 : 6'h00);
            end
        end
    endfunction

    function [7:0] crc8;
        input [23:0] data;
        integer i;
        reg feedback;
        begin
            crc8 = 8'd0;
            for (i = 23; i >= 0; i = i - 1) begin
                feedback = crc8[7] ^ data[i];
                crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        end
    endfunction

    // Word bits that feed syndrome bit j. Both codes are linear, so the mask
    // is built from the code of each single data bit.
    function [31:0] time_mask(input integer j);
        integer i;
        reg [7:0] code;
        begin
            time_mask = 32'd1 << j;
            for (i = 0; i < 24; i = i + 1) begin
                code = crc8(24'd1 << i);
                time_mask[i + 8] = code[j];
            end
        end
    endfunction

    function [31:0] event_mask(input integer j);
        integer i;
        reg [5:0] code;
        begin
            event_mask = 32'd1 << j;
            for (i = 0; i < 26; i = i + 1) begin
                code = crc6(26'd1 << i);
                event_mask[i + 6] = code[j];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lane shift registers
    // ------------------------------------------------------------------------
    // Each lane keeps 19 bits, oldest in bit 18. The four words that end in
    // the newest nibble are checked from bits 10:0. Two cycles later the same
    // words sit in bits 18:7, where the select stage picks them up.
    reg  [75:0]  shift;
    wire [127:0] early, late;

    genvar l, k;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            always @(posedge clk)
                shift[19*l +: 19] <= {shift[19*l +: 15], nibble[4*l +: 4]};

            for (k = 0; k < 4; k = k + 1) begin : g_offset
                assign early[32*k + 31 - 8*l -: 8] = shift[19*l + 10 - k -: 8];
                assign late [32*k + 31 - 8*l -: 8] = shift[19*l + 18 - k -: 8];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Check syndromes and flags, one per offset
    // ------------------------------------------------------------------------
    reg [31:0] time_syndrome;
    reg [23:0] event_syndrome;
    reg [3:0]  time_form, event_form;
    reg [3:0]  hit2, event_ok2;

    // Each syndrome bit is the parity of its masked word, taken per lane byte
    // in a net of its own and then over the four lanes. Synthesis otherwise
    // shares terms between the syndromes and builds them eight LUTs deep.
    genvar o, j, b;
    generate
        for (o = 0; o < 4; o = o + 1) begin : g_check
            for (j = 0; j < 8; j = j + 1) begin : g_time_bit
                localparam [31:0] MASK = time_mask(j);
                (* keep *) wire [3:0] lane_parts;
                for (b = 0; b < 4; b = b + 1) begin : g_lane
                    assign lane_parts[b] = ^(early[32*o + 8*b +: 8] & MASK[8*b +: 8]);
                end
                always @(posedge clk)
                    time_syndrome[8*o + j] <= ^lane_parts;
            end

            for (j = 0; j < 6; j = j + 1) begin : g_event_bit
                localparam [31:0] MASK = event_mask(j);
                (* keep *) wire [3:0] lane_parts;
                for (b = 0; b < 4; b = b + 1) begin : g_lane
                    assign lane_parts[b] = ^(early[32*o + 8*b +: 8] & MASK[8*b +: 8]);
                end
                always @(posedge clk)
                    event_syndrome[6*o + j] <= ^lane_parts;
            end

            // The form flags are reset, so that an unknown syndrome from an
            // unwritten shift register cannot reach the hunt in a four-state
            // simulation.
            always @(posedge clk or posedge reset)
                if (reset) begin
                    time_form[o]  <= 1'b0;
                    event_form[o] <= 1'b0;
                    hit2[o]       <= 1'b0;
                    event_ok2[o]  <= 1'b0;
                end else begin
                    time_form[o]  <= early[32*o + 31] && early[32*o + 28 +: 3] == 3'b010;
                    event_form[o] <= !early[32*o + 31];
                    hit2[o]       <= time_form[o] && time_syndrome[8*o +: 8] == 8'd0;
                    event_ok2[o]  <= event_form[o] && event_syndrome[6*o +: 6] == 6'd0;
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------
    wire        phase;
    wire [2:0]  state;
    wire        lock_phase;
    wire [1:0]  lock_offset;
    wire        joined;
    wire [19:0] last_time;
    wire [19:0] time_top;
    wire        top_wraps;
    wire [6:0]  lag;
    wire [6:0]  floor_low;
    wire [19:0] last_forward;
    wire [19:0] last_token;
    wire [15:0] history;
    wire        out_valid;

    reg  [2:0]  state_n;
    reg         lock_phase_n;
    reg  [1:0]  lock_offset_n;
    reg         joined_n;
    wire [19:0] last_time_n;
    wire [19:0] time_top_n;
    wire        top_wraps_n;
    wire [6:0]  lag_n;
    wire [6:0]  floor_low_n;
    reg  [15:0] history_n;
    wire [19:0] last_forward_n;
    wire [19:0] last_token_n;
    wire        out_valid_n;

    // Words in the check and compare stages carry the opposite phase of the
    // toggle, the select stage the same phase.
    tmr_reg #(.W(1))  u_phase        (.clk(clk), .rst(rst), .en(1'b1), .d(~phase),         .q(phase));
    tmr_reg #(.W(3), .INIT(HUNT)) u_state (.clk(clk), .rst(rst), .en(1'b1), .d(state_n), .q(state));
    tmr_reg #(.W(1))  u_lock_phase   (.clk(clk), .rst(rst), .en(1'b1), .d(lock_phase_n),   .q(lock_phase));
    tmr_reg #(.W(2))  u_lock_offset  (.clk(clk), .rst(rst), .en(1'b1), .d(lock_offset_n),  .q(lock_offset));
    tmr_reg #(.W(1))  u_joined       (.clk(clk), .rst(rst), .en(1'b1), .d(joined_n),       .q(joined));
    tmr_reg #(.W(20)) u_last_time    (.clk(clk), .rst(rst), .en(1'b1), .d(last_time_n),    .q(last_time));
    tmr_reg #(.W(21), .INIT(21'd64)) u_time_top (.clk(clk), .rst(rst), .en(1'b1),
        .d({top_wraps_n, time_top_n}), .q({top_wraps, time_top}));
    tmr_reg #(.W(7))  u_lag          (.clk(clk), .rst(rst), .en(1'b1), .d(lag_n),          .q(lag));
    tmr_reg #(.W(7))  u_floor_low    (.clk(clk), .rst(rst), .en(1'b1), .d(floor_low_n),    .q(floor_low));
    tmr_reg #(.W(20)) u_last_forward (.clk(clk), .rst(rst), .en(1'b1), .d(last_forward_n), .q(last_forward));
    tmr_reg #(.W(20)) u_last_token   (.clk(clk), .rst(rst), .en(1'b1), .d(last_token_n),   .q(last_token));
    tmr_reg #(.W(16)) u_history      (.clk(clk), .rst(rst), .en(1'b1), .d(history_n),      .q(history));
    tmr_reg #(.W(1))  u_out_valid    (.clk(clk), .rst(rst), .en(1'b1), .d(out_valid_n),    .q(out_valid));

    // A write is granted from the FIFO state of two cycles earlier. The FIFO
    // gives its level a cycle late (LEVEL_LATE), from pointers registered
    // ahead of the subtraction, and up is registered here to match. Writes
    // come at most every other cycle, so one other write can be in flight and
    // a grant at a level of 508 fills the FIFO to 510 at most. Only a FIFO
    // reset can refuse a granted write, and the write stage below catches
    // that case. The threshold compare is kept on a carry chain of its own
    // behind the subtraction.
    reg  up_seen;
    wire can_write;
    always @(posedge clk or posedge reset)
        if (reset) up_seen <= 1'b0;
        else       up_seen <= fifo_up;

    (* keep *) wire level_low = fifo_level < 10'd509;
    wire            level_ok  = up_seen && level_low;
    tmr_reg #(.W(1)) u_can_write (.clk(clk), .rst(rst), .en(1'b1), .d(level_ok), .q(can_write));

    // ------------------------------------------------------------------------
    // Offset select
    // ------------------------------------------------------------------------
    reg        hit4;
    reg [1:0]  offset4;
    reg        below4;

    // After a word ends an attempt, hunting resumes at the bit after it. The
    // next two words to reach the last stage can start inside that word: the
    // first always does, the second when its offset lies below the old one.
    // The word of the slot phase being selected while the attempt ends is
    // already a candidate, so it is selected as in the hunt.
    wire [1:0] restart;
    reg        restart_n;
    tmr_reg #(.W(2)) u_restart (.clk(clk), .rst(rst), .en(1'b1), .d({restart[0], restart_n}), .q(restart));
    // below4 compares with the lock offset of a cycle earlier. That is exact
    // wherever restart[1] reads it, because the restart[0] cycle before it
    // takes no hit and so leaves the lock offset alone.
    wire hunt_hit = hit4 && !restart[0] && !(restart[1] && below4);

    // A hunt hit taken this cycle fixes the offset of the next word of the
    // same phase, which is being selected now.
    wire       hunting    = state[0];
    wire       confirming = state[1];
    wire       locked     = state[2];

    wire       hunt_take = hunting && hunt_hit;
    wire [1:0] first_hit = hit2[0] ? 2'd0 : hit2[1] ? 2'd1 : hit2[2] ? 2'd2 : 2'd3;
    wire       ends_attempt;
    wire [1:0] select    = hunt_take ? offset4 : (hunting || ends_attempt) ? first_hit : lock_offset;

    // Each source of the select is picked in parallel, so the hunt and
    // attempt flags, which settle late, only choose among the three.
    (* keep *) wire [27:0] pick_hunt  = {hit2[offset4], event_ok2[offset4], late[32*offset4 + 6 +: 26]};
    (* keep *) wire [27:0] pick_first = {hit2[first_hit], event_ok2[first_hit], late[32*first_hit + 6 +: 26]};
    (* keep *) wire [27:0] pick_lock  = {hit2[lock_offset], event_ok2[lock_offset], late[32*lock_offset + 6 +: 26]};
    wire [27:0] picked = hunt_take ? pick_hunt : (hunting || ends_attempt) ? pick_first : pick_lock;

    reg [31:6] word3;
    reg        hit3, event_ok3;
    reg [1:0]  offset3;

    always @(posedge clk)
        word3 <= picked[25:0];

    always @(posedge clk or posedge reset)
        if (reset) begin
            hit3      <= 1'b0;
            event_ok3 <= 1'b0;
            offset3   <= 2'd0;
        end else begin
            hit3      <= picked[27];
            event_ok3 <= picked[26];
            offset3   <= select;
        end

    // ------------------------------------------------------------------------
    // Time extension and range checks
    // ------------------------------------------------------------------------
    wire [19:0] word_time = word3[27:8];
    wire [8:0]  word_x    = word3[29:21];
    wire [7:0]  word_y    = word3[20:13];
    wire [6:0]  word_tlow = word3[12:6];

    wire [6:0]  low_step  = word_tlow - last_time[6:0];

    // last_time + low_step, built without a carry through the low bits
    wire        low_wraps  = word_tlow < last_time[6:0];
    wire [12:0] high_next  = last_time[19:7] + 13'd1;
    wire [19:0] event_time = {low_wraps ? high_next : last_time[19:7], word_tlow};

    // An event must lie between the previous event (floor) and the last time
    // word plus 64 us. Both bounds are known modulo 128 from registers, so
    // the window test is two compares in parallel on a circle. The compares
    // and the address test below are kept as nets of their own, because
    // synthesis otherwise folds them into one cone eight LUTs deep.
    wire [6:0]      ceiling_low  = {~last_time[6], last_time[5:0]};
    (* keep *) wire above_floor  = word_tlow >= floor_low;
    (* keep *) wire below_top    = word_tlow <= ceiling_low;
    (* keep *) wire window_wraps = floor_low > ceiling_low;
    wire            in_window    = window_wraps ? (above_floor || below_top) : (above_floor && below_top);

    // A time word may lead the last one by 0 to 64 us. The top of that
    // window and whether it wraps past zero are stored beside last_time, so
    // both ends are compared at once, each on its own carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] from_last  = {1'b0, word_time} - {1'b0, last_time};
    wire [20:0] to_top     = {1'b0, time_top} - {1'b0, word_time};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        past_last  = !from_last[20];
    wire        before_top = !to_top[20];
    wire        time_ok    = hit3 && (top_wraps ? (past_last || before_top) : (past_last && before_top));
    (* keep *) wire place_ok = word_x < 9'd320 && word_y < 8'd240;
    wire            event_ok = event_ok3 && place_ok && in_window;

    // floor_low is always last_time[6:0] + lag modulo 128, with lag at most
    // 64, so the lead of the floor over a new time word takes one subtraction.
    // Only a lead of exactly 64 is ambiguous, and lag[6] settles it.
    wire [6:0] floor_lead = floor_low - word_time[6:0];

    // last_forward and lag change only on a slot, so for the next slot word
    // they can be compared one stage early.
    reg        time_ok4, event_ok4, pol4, fresh4, floor_kept4;
    reg [19:0] time4;
    reg [8:0]  x4;
    reg [7:0]  y4;
    reg [6:0]  step4, lag_left4;

    always @(posedge clk) begin
        time4       <= word3[31] ? word_time : event_time;
        step4       <= low_step;
        fresh4      <= word_time != last_forward;
        floor_kept4 <= floor_lead[6] ? (floor_lead[5:0] == 6'd0 && lag[6]) : (floor_lead[5:0] != 6'd0);
        lag_left4   <= floor_lead;
        x4          <= word_x;
        y4          <= word_y;
        pol4        <= word3[30];
    end

    // The word entering the last stage is at the lock offset when its phase
    // and offset match. A lock taken in this cycle belongs to the word of the
    // other phase, so the word entering now is not a slot.
    reg slot;

    always @(posedge clk or posedge reset)
        if (reset) begin
            hit4       <= 1'b0;
            time_ok4   <= 1'b0;
            event_ok4  <= 1'b0;
            offset4    <= 2'd0;
            below4     <= 1'b0;
            slot       <= 1'b0;
        end else begin
            hit4       <= hit3;
            time_ok4   <= time_ok;
            event_ok4  <= event_ok;
            offset4    <= offset3;
            below4     <= offset3 < lock_offset;
            slot       <= phase == lock_phase && offset3 == lock_offset && !hunt_take;
        end

    // ------------------------------------------------------------------------
    // Lock state and token write
    // ------------------------------------------------------------------------
    reg  [5:0]  out_kind;
    reg  [19:0] out_time;
    reg  [8:0]  out_x;
    reg  [7:0]  out_y;
    reg         out_pol;

    wire invalid = !time_ok4 && !event_ok4;

    // The window keeps a running count of its invalid words. History changes
    // only on a slot and slots are two cycles apart, so the loss threshold is
    // registered in the cycle between them and is current at every slot.
    wire [4:0] invalid_count;
    reg  [4:0] invalid_count_n;
    wire [4:0] count_up   = invalid_count + 5'd1;
    wire [4:0] count_down = invalid_count - 5'd1;
    tmr_reg #(.W(5)) u_invalid_count (.clk(clk), .rst(rst), .en(1'b1), .d(invalid_count_n), .q(invalid_count));

    wire three_kept = history[15] ? invalid_count >= 5'd4 : invalid_count >= 5'd3;

    // The count and the history change only on a slot, so both next counts
    // are registered in the cycle between slots, like the slot modes below.
    wire [4:0] count_if_invalid, count_if_valid;
    tmr_reg #(.W(10)) u_count_next (.clk(clk), .rst(rst), .en(1'b1),
        .d({history[15] ? invalid_count : count_up, history[15] ? count_down : invalid_count}),
        .q({count_if_invalid, count_if_valid}));

    // Slot modes
    // The state only changes on a slot or on a hunt hit, and neither can fall
    // in the cycle before a slot, so the slot decisions are decoded one cycle
    // early from the state, the loss threshold and joined as it will stand.
    // This keeps the voted state off the write and select paths.
    wire joined_kept = joined && fifo_up;
    wire end_mode, lost_mode, join_mode, fresh_mode, track_mode, lock_mode;
    tmr_reg #(.W(6)) u_mode (.clk(clk), .rst(rst), .en(1'b1),
        .d({confirming || (locked && three_kept),
            !hunting && !confirming && locked && three_kept && joined_kept,
            !hunting && (confirming || (locked && !joined_kept)),
            !hunting && !confirming && locked && joined_kept,
            !hunting && (confirming || locked),
            !hunting && !confirming && locked}),
        .q({end_mode, lost_mode, join_mode, fresh_mode, track_mode, lock_mode}));

    wire sync_lost = invalid && end_mode;
    assign ends_attempt = slot && invalid && end_mode;

    // Time tracking
    wire time_update  = slot && time_ok4 && track_mode;
    wire event_update = slot && !time_ok4 && event_ok4 && track_mode;
    wire floor_kept   = time_update && lock_mode && floor_kept4;
    assign last_time_n = (hunt_take || time_update) ? time4 : last_time;
    assign {top_wraps_n, time_top_n} = (hunt_take || time_update) ? {1'b0, time4} + 21'd64 : {top_wraps, time_top};
    assign lag_n       = floor_kept ? lag_left4 : event_update ? step4 : (hunt_take || time_update) ? 7'd0 : lag;
    assign floor_low_n = (hunt_take || event_update || (time_update && !floor_kept)) ? time4[6:0] : floor_low;

    // Token write
    wire forward_write = can_write && slot && time_ok4 && (join_mode || (fresh_mode && fresh4));
    wire event_write   = can_write && slot && !time_ok4 && event_ok4 && fresh_mode;
    wire lost_write    = can_write && slot && invalid && lost_mode;
    assign out_valid_n    = forward_write || event_write || lost_write;
    assign last_forward_n = forward_write ? time4 : last_forward;
    assign last_token_n   = (forward_write || event_write) ? time4 : last_token;

    // Token fields matter only while the token is written.
    wire        event_fields = !time_ok4 && event_ok4;
    wire [5:0]  kind_n = invalid ? KIND_LOST : !time_ok4 ? KIND_EVENT : join_mode ? KIND_JOIN : KIND_TIME;
    wire [19:0] time_n = invalid ? last_token : time4;
    wire [8:0]  x_n    = event_fields ? x4 : 9'd0;
    wire [7:0]  y_n    = event_fields ? y4 : 8'd0;
    wire        pol_n  = event_fields && pol4;

    // Tally increments
    // A token written last cycle can still meet a FIFO reset, which also
    // clears joined. Slots come every other cycle, so this never coincides
    // with a slot's own count.
    wire bad_inc    = slot && invalid && lock_mode;
    wire resync_inc = slot && event_fields && track_mode && !lock_mode;
    wire reset_inc  = (slot && event_fields && lock_mode && !(fresh_mode && can_write)) ||
                      (out_valid && !fifo_up && out_kind == KIND_EVENT);

    always @* begin
        state_n         = state;
        lock_phase_n    = lock_phase;
        lock_offset_n   = lock_offset;
        joined_n        = joined;
        history_n       = history;
        invalid_count_n = invalid_count;
        restart_n       = 1'b0;

        if (hunting) begin
            if (hunt_hit) begin
                state_n       = CONFIRM;
                lock_phase_n  = ~phase;
                lock_offset_n = offset4;
            end
        end else if (confirming) begin
            if (slot) begin
                if (time_ok4) begin
                    state_n         = LOCK;
                    history_n       = 16'd0;
                    invalid_count_n = 5'd0;
                    if (can_write)
                        joined_n = 1'b1;
                end else if (!event_ok4) begin
                    state_n   = HUNT;
                    restart_n = 1'b1;
                end
            end
        end else if (locked) begin
            if (slot) begin
                history_n       = {history[14:0], invalid};
                invalid_count_n = invalid ? count_if_invalid : count_if_valid;
                if (sync_lost) begin
                    state_n         = HUNT;
                    restart_n       = 1'b1;
                    history_n       = 16'd0;
                    invalid_count_n = 5'd0;
                    joined_n        = 1'b0;
                end else if (time_ok4 && can_write && (!joined || fresh4)) begin
                    joined_n = 1'b1;
                end
            end
        end else begin
            state_n = HUNT;
        end

        if (!fifo_up)
            joined_n = 1'b0;
    end

    always @(posedge clk) begin
        out_kind <= kind_n;
        out_time <= time_n;
        out_x    <= x_n;
        out_y    <= y_n;
        out_pol  <= pol_n;
    end

    assign tok_valid = out_valid;
    assign tok_data  = {out_kind, out_time, out_x, out_y, out_pol};

    // ------------------------------------------------------------------------
    // Tallies and clock presence
    // ------------------------------------------------------------------------
    rx_tally_count u_bad    (.clk(clk), .rst(brst), .inc(bad_inc),    .gray_copies(bad_gray));
    rx_tally_count u_resync (.clk(clk), .rst(brst), .inc(resync_inc), .gray_copies(resync_gray));
    rx_tally_count u_lossr  (.clk(clk), .rst(brst), .inc(reset_inc),  .gray_copies(reset_gray));

    // The presence bit changes every fourth cycle, slow enough for the core
    // to see every change whatever the ratio of the two clocks.
    wire [2:0] beat;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] beat_copies;
    /* verilator lint_on UNUSEDSIGNAL */
    tmr_reg_copies #(.W(3)) u_beat (.clk(clk), .rst(brst), .en(1'b1), .d(beat + 3'd1), .q(beat),
                                    .copies(beat_copies));
    assign presence = {beat_copies[8], beat_copies[5], beat_copies[2]};
endmodule
