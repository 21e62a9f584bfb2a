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
    output wire [39:0] tok_data,

    output wire [3:0]  bad_gray,
    output wire [3:0]  resync_gray,
    output wire [3:0]  reset_gray,
    output wire        presence
);
    localparam [1:0] KIND_EVENT = 2'd0, KIND_TIME = 2'd1, KIND_LOST = 2'd2, KIND_JOIN = 2'd3;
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

    // The form flags are reset, so that an unknown syndrome from an unwritten
    // shift register cannot reach the hunt in a four-state simulation.
    integer j;
    always @(posedge clk)
        for (j = 0; j < 4; j = j + 1) begin
            time_syndrome[8*j +: 8]  <= crc8(early[32*j + 8 +: 24]) ^ early[32*j +: 8];
            event_syndrome[6*j +: 6] <= crc6(early[32*j + 6 +: 26]) ^ early[32*j +: 6];
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            time_form  <= 4'd0;
            event_form <= 4'd0;
        end else begin
            for (j = 0; j < 4; j = j + 1) begin
                time_form[j]  <= early[32*j + 31] && early[32*j + 28 +: 3] == 3'b010;
                event_form[j] <= !early[32*j + 31];
            end
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            hit2      <= 4'd0;
            event_ok2 <= 4'd0;
        end else begin
            for (j = 0; j < 4; j = j + 1) begin
                hit2[j]      <= time_form[j] && time_syndrome[8*j +: 8] == 8'd0;
                event_ok2[j] <= event_form[j] && event_syndrome[6*j +: 6] == 6'd0;
            end
        end

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------
    wire        phase;
    wire [2:0]  state;
    wire        lock_phase;
    wire [1:0]  lock_offset;
    wire        joined;
    wire [19:0] last_time;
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
    reg  [19:0] last_time_n;
    reg  [6:0]  lag_n;
    reg  [6:0]  floor_low_n;
    reg  [19:0] last_forward_n;
    reg  [19:0] last_token_n;
    reg  [15:0] history_n;
    reg         out_valid_n;

    // Words in the check and compare stages carry the opposite phase of the
    // toggle, the select stage the same phase.
    tmr_reg #(.W(1))  u_phase        (.clk(clk), .rst(rst), .en(1'b1), .d(~phase),         .q(phase));
    tmr_reg #(.W(3), .INIT(HUNT)) u_state (.clk(clk), .rst(rst), .en(1'b1), .d(state_n), .q(state));
    tmr_reg #(.W(1))  u_lock_phase   (.clk(clk), .rst(rst), .en(1'b1), .d(lock_phase_n),   .q(lock_phase));
    tmr_reg #(.W(2))  u_lock_offset  (.clk(clk), .rst(rst), .en(1'b1), .d(lock_offset_n),  .q(lock_offset));
    tmr_reg #(.W(1))  u_joined       (.clk(clk), .rst(rst), .en(1'b1), .d(joined_n),       .q(joined));
    tmr_reg #(.W(20)) u_last_time    (.clk(clk), .rst(rst), .en(1'b1), .d(last_time_n),    .q(last_time));
    tmr_reg #(.W(7))  u_lag          (.clk(clk), .rst(rst), .en(1'b1), .d(lag_n),          .q(lag));
    tmr_reg #(.W(7))  u_floor_low    (.clk(clk), .rst(rst), .en(1'b1), .d(floor_low_n),    .q(floor_low));
    tmr_reg #(.W(20)) u_last_forward (.clk(clk), .rst(rst), .en(1'b1), .d(last_forward_n), .q(last_forward));
    tmr_reg #(.W(20)) u_last_token   (.clk(clk), .rst(rst), .en(1'b1), .d(last_token_n),   .q(last_token));
    tmr_reg #(.W(16)) u_history      (.clk(clk), .rst(rst), .en(1'b1), .d(history_n),      .q(history));
    tmr_reg #(.W(1))  u_out_valid    (.clk(clk), .rst(rst), .en(1'b1), .d(out_valid_n),    .q(out_valid));

    // A write is granted from the FIFO state taken two cycles early. Writes
    // come at most every other cycle, so a level of 508 still leaves room for
    // the writes in flight and the next one. Only a FIFO reset can refuse a
    // granted write, and the write stage below catches that case.
    reg  level_ok;
    wire can_write;
    always @(posedge clk or posedge reset)
        if (reset) level_ok <= 1'b0;
        else       level_ok <= fifo_up && !fifo_level[9] && !(&fifo_level[8:2] && (fifo_level[1] || fifo_level[0]));
    tmr_reg #(.W(1)) u_can_write (.clk(clk), .rst(rst), .en(1'b1), .d(level_ok), .q(can_write));

    // ------------------------------------------------------------------------
    // Offset select
    // ------------------------------------------------------------------------
    reg        hit4;
    reg [1:0]  offset4;

    // After a word ends an attempt, hunting resumes at the bit after it. The
    // next two words to reach the last stage can start inside that word: the
    // first always does, the second when its offset lies below the old one.
    // The word of the slot phase being selected while the attempt ends is
    // already a candidate, so it is selected as in the hunt.
    wire [1:0] restart;
    reg        restart_n;
    tmr_reg #(.W(2)) u_restart (.clk(clk), .rst(rst), .en(1'b1), .d({restart[0], restart_n}), .q(restart));
    wire hunt_hit = hit4 && !restart[0] && !(restart[1] && offset4 < lock_offset);

    // A hunt hit taken this cycle fixes the offset of the next word of the
    // same phase, which is being selected now.
    wire       hunting    = state[0];
    wire       confirming = state[1];
    wire       locked     = state[2];

    wire       hunt_take = hunting && hunt_hit;
    wire [1:0] first_hit = hit2[0] ? 2'd0 : hit2[1] ? 2'd1 : hit2[2] ? 2'd2 : 2'd3;
    wire       ends_attempt;
    wire [1:0] select    = hunt_take ? offset4 : (hunting || ends_attempt) ? first_hit : lock_offset;

    reg [31:6] word3;
    reg        hit3, event_ok3;
    reg [1:0]  offset3;

    always @(posedge clk)
        word3 <= late[32*select + 6 +: 26];

    always @(posedge clk or posedge reset)
        if (reset) begin
            hit3      <= 1'b0;
            event_ok3 <= 1'b0;
            offset3   <= 2'd0;
        end else begin
            hit3      <= hit2[select];
            event_ok3 <= event_ok2[select];
            offset3   <= select;
        end

    // ------------------------------------------------------------------------
    // Time extension and range checks
    // ------------------------------------------------------------------------
    wire [19:0] word_time = word3[27:8];
    wire [8:0]  word_x    = word3[29:21];
    wire [7:0]  word_y    = word3[20:13];
    wire [6:0]  word_tlow = word3[12:6];

    wire [19:0] time_step = word_time - last_time;
    wire [6:0]  low_step  = word_tlow - last_time[6:0];
    wire [6:0]  time_low  = word_time[6:0] - last_time[6:0];
    wire [7:0]  lag_left  = {1'b0, lag} - {1'b0, time_low};

    // last_time + low_step, built without a carry through the low bits
    wire        low_wraps  = word_tlow < last_time[6:0];
    wire [12:0] high_next  = last_time[19:7] + 13'd1;
    wire [19:0] event_time = {low_wraps ? high_next : last_time[19:7], word_tlow};

    // An event must lie between the previous event (floor) and the last time
    // word plus 64 us. Both bounds are known modulo 128 from registers, so
    // the window test is two compares in parallel on a circle.
    wire [6:0] ceiling_low = {~last_time[6], last_time[5:0]};
    wire       above_floor = word_tlow >= floor_low;
    wire       below_top   = word_tlow <= ceiling_low;
    wire       in_window   = (floor_low > ceiling_low) ? (above_floor || below_top) : (above_floor && below_top);

    wire time_ok  = hit3 && time_step[19:7] == 13'd0 && time_step[6:0] <= 7'd64;
    wire event_ok = event_ok3 && word_x < 9'd320 && word_y < 8'd240 && in_window;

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
        floor_kept4 <= !lag_left[7] && lag_left[6:0] != 7'd0;
        lag_left4   <= lag_left[6:0];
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
            hit4      <= 1'b0;
            time_ok4  <= 1'b0;
            event_ok4 <= 1'b0;
            offset4   <= 2'd0;
            slot      <= 1'b0;
        end else begin
            hit4      <= hit3;
            time_ok4  <= time_ok;
            event_ok4 <= event_ok;
            offset4   <= offset3;
            slot      <= phase == lock_phase && offset3 == lock_offset && !hunt_take;
        end

    // ------------------------------------------------------------------------
    // Lock state and token write
    // ------------------------------------------------------------------------
    reg  [1:0]  out_kind, kind_n;
    reg  [19:0] out_time, time_n;
    reg  [8:0]  out_x, x_n;
    reg  [7:0]  out_y, y_n;
    reg         out_pol, pol_n;

    reg bad_inc, resync_inc, reset_inc;

    wire invalid = !time_ok4 && !event_ok4;

    // The window keeps a running count of its invalid words. History changes
    // only on a slot and slots are two cycles apart, so the loss threshold is
    // registered in the cycle between them and is current at every slot.
    wire [4:0] invalid_count;
    reg  [4:0] invalid_count_n;
    wire [4:0] count_up   = invalid_count + 5'd1;
    wire [4:0] count_down = invalid_count - 5'd1;
    tmr_reg #(.W(5)) u_invalid_count (.clk(clk), .rst(rst), .en(1'b1), .d(invalid_count_n), .q(invalid_count));

    wire near_loss;
    wire three_kept = history[15] ? invalid_count >= 5'd4 : invalid_count >= 5'd3;
    tmr_reg #(.W(1)) u_near_loss (.clk(clk), .rst(rst), .en(1'b1), .d(three_kept), .q(near_loss));
    wire sync_lost = invalid && near_loss;
    assign ends_attempt = slot && invalid && (confirming || (locked && near_loss));

    always @* begin
        state_n         = state;
        lock_phase_n    = lock_phase;
        lock_offset_n   = lock_offset;
        joined_n        = joined;
        last_time_n     = last_time;
        lag_n           = lag;
        floor_low_n     = floor_low;
        last_forward_n  = last_forward;
        last_token_n    = last_token;
        history_n       = history;
        invalid_count_n = invalid_count;
        out_valid_n     = 1'b0;
        kind_n          = KIND_EVENT;
        time_n          = time4;
        x_n             = 9'd0;
        y_n             = 8'd0;
        pol_n           = 1'b0;
        bad_inc         = 1'b0;
        resync_inc      = 1'b0;
        reset_inc       = 1'b0;
        restart_n       = 1'b0;

        if (hunting) begin
            if (hunt_hit) begin
                state_n       = CONFIRM;
                lock_phase_n  = ~phase;
                lock_offset_n = offset4;
                last_time_n   = time4;
                lag_n         = 7'd0;
                floor_low_n   = time4[6:0];
            end
        end else if (confirming) begin
            if (slot) begin
                if (time_ok4) begin
                    state_n         = LOCK;
                    last_time_n     = time4;
                    lag_n           = 7'd0;
                    floor_low_n     = time4[6:0];
                    history_n       = 16'd0;
                    invalid_count_n = 5'd0;
                    if (can_write) begin
                        out_valid_n    = 1'b1;
                        kind_n         = KIND_JOIN;
                        joined_n       = 1'b1;
                        last_forward_n = time4;
                        last_token_n   = time4;
                    end
                end else if (event_ok4) begin
                    lag_n       = step4;
                    floor_low_n = time4[6:0];
                    resync_inc  = 1'b1;
                end else begin
                    state_n   = HUNT;
                    restart_n = 1'b1;
                end
            end
        end else if (locked) begin
            if (slot) begin
                history_n       = {history[14:0], invalid};
                invalid_count_n = (invalid && !history[15]) ? count_up :
                                  (!invalid && history[15]) ? count_down : invalid_count;
                if (sync_lost) begin
                    state_n         = HUNT;
                    restart_n       = 1'b1;
                    history_n       = 16'd0;
                    invalid_count_n = 5'd0;
                    joined_n        = 1'b0;
                    bad_inc         = 1'b1;
                    if (joined && can_write) begin
                        out_valid_n = 1'b1;
                        kind_n      = KIND_LOST;
                        time_n      = last_token;
                    end
                end else if (time_ok4) begin
                    last_time_n = time4;
                    lag_n       = floor_kept4 ? lag_left4 : 7'd0;
                    floor_low_n = floor_kept4 ? floor_low : time4[6:0];
                    if (can_write && (!joined || fresh4)) begin
                        out_valid_n    = 1'b1;
                        kind_n         = joined ? KIND_TIME : KIND_JOIN;
                        joined_n       = 1'b1;
                        last_forward_n = time4;
                        last_token_n   = time4;
                    end
                end else if (event_ok4) begin
                    lag_n       = step4;
                    floor_low_n = time4[6:0];
                    if (joined && can_write) begin
                        out_valid_n  = 1'b1;
                        x_n          = x4;
                        y_n          = y4;
                        pol_n        = pol4;
                        last_token_n = time4;
                    end else begin
                        reset_inc = 1'b1;
                    end
                end else begin
                    bad_inc = 1'b1;
                end
            end
        end else begin
            state_n = HUNT;
        end

        // A token written last cycle can still meet a FIFO reset, which also
        // clears joined below. Slots come every other cycle, so this never
        // coincides with a slot's own count.
        if (out_valid && !fifo_up && out_kind == KIND_EVENT)
            reset_inc = 1'b1;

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
    rx_tally_count u_bad    (.clk(clk), .rst(brst), .inc(bad_inc),    .gray(bad_gray));
    rx_tally_count u_resync (.clk(clk), .rst(brst), .inc(resync_inc), .gray(resync_gray));
    rx_tally_count u_lossr  (.clk(clk), .rst(brst), .inc(reset_inc),  .gray(reset_gray));

    // The presence bit changes every fourth cycle, slow enough for the core
    // to see every change whatever the ratio of the two clocks.
    wire [2:0] beat;
    tmr_reg #(.W(3)) u_beat (.clk(clk), .rst(brst), .en(1'b1), .d(beat + 3'd1), .q(beat));
    assign presence = beat[2];
endmodule
