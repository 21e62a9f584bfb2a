// ============================================================================
// ring_ctrl.v
// HyperRAM bursts, read training and ring pointers
// ============================================================================

module ring_ctrl #(
    parameter RING_UNITS  = 466033,
    parameter LATENCY     = 6,
    parameter INIT_CYCLES = 15000,
    parameter STEPS       = 64,
    parameter MIN_WINDOW  = 4
) (
    input  wire         clk,
    input  wire [2:0]   rst,

    output reg          phy_rst_n,
    output reg          phy_cs_n,
    output reg          phy_ck_run,
    output reg          phy_dq_oe,
    output reg  [15:0]  phy_dq,
    output reg          phy_rwds_oe,
    output wire [2:0]   cap_window,
    output wire [7:0]   cap_words,
    input  wire         cap_valid,
    input  wire [15:0]  cap_word,

    output wire [1:0]   pll_phasesel,
    output wire         pll_phasedir,
    output wire         pll_phasestep,
    output wire         pll_phaseloadreg,

    input  wire         slot_ready,
    input  wire         slot_index,
    input  wire [4:0]   slot_units,
    input  wire [7:0]   slot_words,
    input  wire         slot_head,
    input  wire [15:0]  slot_events,
    output wire         slot_release,
    output wire [5:0]   stage_raddr,
    input  wire [71:0]  stage_rdata,

    output wire         rd_start,
    output wire [18:0]  rd_start_unit,
    output wire         rd_word_valid,
    output wire [15:0]  rd_word,
    output wire         rd_word_bad,
    input  wire         rd_busy,
    input  wire         rd_commit,
    input  wire [4:0]   rd_commit_units,
    input  wire [19:0]  rd_commit_less,
    input  wire         rd_flush,
    input  wire         link_up,
    input  wire [9:0]   link_level,

    output wire         wcommit_valid,
    output wire         wcommit_head,
    output wire [15:0]  wcommit_events,

    output wire         trained,
    output wire         train_failed,
    output wire [18:0]  level,
    output wire         full
);
    localparam [2:0] M_RST    = 3'd0;
    localparam [2:0] M_WAIT   = 3'd1;
    localparam [2:0] M_TWRITE = 3'd2;
    localparam [2:0] M_TREAD  = 3'd3;
    localparam [2:0] M_TSTEP  = 3'd4;
    localparam [2:0] M_TMOVE  = 3'd5;
    localparam [2:0] M_RUN    = 3'd6;
    localparam [2:0] M_FAIL   = 3'd7;

    localparam [1:0] X_BUS   = 2'd0;
    localparam [1:0] X_RX    = 2'd1;
    localparam [1:0] X_FILL  = 2'd2;
    localparam [1:0] X_DRAIN = 2'd3;

    // cycle of the first data word, counted from CS# low (CA on cycles 1 to 3)
    localparam integer T_DATA   = 3 + 2 * LATENCY;
    localparam integer T_WINDOW = T_DATA - 7;
    localparam [18:0]  UNITS    = RING_UNITS[18:0];
    localparam [21:0]  TRAIN_ADDR = RING_UNITS * 9;
    localparam integer TRAIN_WORDS = 7;
    localparam [8:0]   TRAIN_STOP  = TRAIN_WORDS[8:0] + T_DATA[8:0];

    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Protected state
    // ------------------------------------------------------------------------
    wire [2:0]  mode;
    wire [14:0] wait_count;
    wire        x_busy, x_read, x_train;
    wire [1:0]  x_phase;
    wire [8:0]  t;
    wire [7:0]  x_words, rx_left;
    wire [8:0]  t_stop;
    wire [21:0] x_addr;
    wire        x_pass;
    wire [3:0]  ser_j;
    wire [4:0]  ser_u;
    wire [4:0]  w_done, x_units;
    wire [7:0]  done_words;
    wire [8:0]  done_stop;
    wire [18:0] wr, rd, fetch, lvl, ahead;
    wire        last_write;
    wire [7:0]  step;
    wire [6:0]  run_start, best_start;
    wire [7:0]  run_len, best_len;
    wire [6:0]  move_left;
    wire        is_trained, is_failed;

    reg  [2:0]  mode_n;
    reg  [14:0] wait_count_n;
    reg         x_busy_n, x_read_n, x_train_n;
    reg  [1:0]  x_phase_n;
    reg  [8:0]  t_n;
    reg  [7:0]  x_words_n, rx_left_n;
    reg  [8:0]  t_stop_n;
    reg  [21:0] x_addr_n;
    reg         x_pass_n;
    reg  [3:0]  ser_j_n;
    reg  [4:0]  ser_u_n;
    reg  [4:0]  w_done_n, x_units_n;
    reg  [7:0]  done_words_n;
    reg  [8:0]  done_stop_n;
    reg  [18:0] wr_n, rd_n, fetch_n, lvl_n, ahead_n;
    reg  [7:0]  step_n;
    reg  [6:0]  run_start_n, best_start_n;
    reg  [7:0]  run_len_n, best_len_n;
    reg  [6:0]  move_left_n;
    reg         is_trained_n, is_failed_n;

    tmr_reg #(.W(3))  u_mode       (.clk(clk), .rst(rst), .en(1'b1), .d(mode_n),       .q(mode));
    tmr_reg #(.W(15)) u_wait_count (.clk(clk), .rst(rst), .en(1'b1), .d(wait_count_n), .q(wait_count));
    // registers loaded at a burst start, in the order of the start bundle
    wire [75:0] burst_d;
    tmr_reg #(.W(3))  u_x_flags    (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[75:73]), .q({x_busy, x_read, x_train}));
    tmr_reg #(.W(2))  u_x_phase    (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[72:71]), .q(x_phase));
    tmr_reg #(.W(9))  u_t          (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[70:62]), .q(t));
    tmr_reg #(.W(8))  u_x_words    (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[61:54]), .q(x_words));
    tmr_reg #(.W(9))  u_t_stop     (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[53:45]), .q(t_stop));
    tmr_reg #(.W(8))  u_rx_left    (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[44:37]), .q(rx_left));
    tmr_reg #(.W(22)) u_x_addr     (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[36:15]), .q(x_addr));
    // x_pass is only read in training, so a run start leaves it alone
    tmr_reg #(.W(1))  u_x_pass     (.clk(clk), .rst(rst), .en(1'b1), .d(x_pass_n),       .q(x_pass));
    tmr_reg #(.W(4))  u_ser_j      (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[14:11]), .q(ser_j));
    tmr_reg #(.W(5))  u_ser_u      (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[10:6]),  .q(ser_u));
    tmr_reg #(.W(5))  u_w_done     (.clk(clk), .rst(rst), .en(1'b1), .d(w_done_n),     .q(w_done));
    tmr_reg #(.W(17), .INIT({8'd0, 9'd0 - T_DATA[8:0]})) u_done_words (.clk(clk), .rst(rst), .en(1'b1),
        .d({done_words_n, done_stop_n}), .q({done_words, done_stop}));
    tmr_reg #(.W(5))  u_x_units    (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[5:1]),   .q(x_units));
    tmr_reg #(.W(19)) u_wr         (.clk(clk), .rst(rst), .en(1'b1), .d(wr_n),         .q(wr));
    tmr_reg #(.W(19)) u_rd         (.clk(clk), .rst(rst), .en(1'b1), .d(rd_n),         .q(rd));
    tmr_reg #(.W(19)) u_fetch      (.clk(clk), .rst(rst), .en(1'b1), .d(fetch_n),      .q(fetch));
    tmr_reg #(.W(19)) u_lvl        (.clk(clk), .rst(rst), .en(1'b1), .d(lvl_n),        .q(lvl));
    tmr_reg #(.W(19)) u_ahead      (.clk(clk), .rst(rst), .en(1'b1), .d(ahead_n),      .q(ahead));
    tmr_reg #(.W(1))  u_last_write (.clk(clk), .rst(rst), .en(1'b1), .d(burst_d[0]),     .q(last_write));
    tmr_reg #(.W(8))  u_step       (.clk(clk), .rst(rst), .en(1'b1), .d(step_n),       .q(step));
    tmr_reg #(.W(7))  u_run_start  (.clk(clk), .rst(rst), .en(1'b1), .d(run_start_n),  .q(run_start));
    tmr_reg #(.W(8))  u_run_len    (.clk(clk), .rst(rst), .en(1'b1), .d(run_len_n),    .q(run_len));
    tmr_reg #(.W(7))  u_best_start (.clk(clk), .rst(rst), .en(1'b1), .d(best_start_n), .q(best_start));
    tmr_reg #(.W(8))  u_best_len   (.clk(clk), .rst(rst), .en(1'b1), .d(best_len_n),   .q(best_len));
    tmr_reg #(.W(7))  u_move_left  (.clk(clk), .rst(rst), .en(1'b1), .d(move_left_n),  .q(move_left));
    tmr_reg #(.W(2))  u_result     (.clk(clk), .rst(rst), .en(1'b1), .d({is_trained_n, is_failed_n}), .q({is_trained, is_failed}));

    // ------------------------------------------------------------------------
    // Training pattern
    // ------------------------------------------------------------------------
    function [15:0] pattern;
        input [2:0] index;
        case (index)
            3'd0:    pattern = 16'h00FF;
            3'd1:    pattern = 16'h55AA;
            3'd2:    pattern = 16'h33CC;
            3'd3:    pattern = 16'h0FF0;
            3'd4:    pattern = 16'h6996;
            3'd5:    pattern = 16'h01FE;
            default: pattern = 16'h807F;
        endcase
    endfunction

    // Pattern words indexed by t on the way out and by the words left on
    // the way in, as tables, so that no carry chain lies in front of them.
    function [15:0] pattern_out;
        input [2:0] count;
        integer     k;
        begin
            pattern_out = 16'd0;
            for (k = 0; k < 8; k = k + 1)
                if (count == k[2:0])
                    pattern_out = pattern(k[2:0] - T_DATA[2:0]);
        end
    endfunction

    function [15:0] pattern_in;
        input [2:0] left;
        integer     k;
        begin
            pattern_in = 16'd0;
            for (k = 0; k < 8; k = k + 1)
                if (left == k[2:0])
                    pattern_in = pattern(TRAIN_WORDS[2:0] - k[2:0]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write serializer
    // ------------------------------------------------------------------------
    // A unit is shifted out as nine words. The two halves of the next unit are
    // fetched from staging while words 0 and 1 of the current unit go out.
    reg  [143:0] ser_cur, ser_next;
    reg          fetch_h0, fetch_h1;
    // The data window is registered a cycle ahead, so the serializer's
    // shift and the staging reads hang off one flag.
    wire         in_data;
    tmr_reg #(.W(1)) u_in_data (.clk(clk), .rst(rst), .en(1'b1),
        .d(x_busy && (t + 9'd1 >= T_DATA[8:0]) && (t + 9'd1 < t_stop)), .q(in_data));

    // cycles since the data phase ended: a write commits at 1 and ends at 4
    wire [2:0] tail;
    // t counts up by one through the bus phase, so the stop is seen a cycle
    // early. A start clears t and a stop is never at t = 0, so no stale flag
    // survives into the next burst.
    wire       at_stop;
    tmr_reg #(.W(1)) u_at_stop (.clk(clk), .rst(rst), .en(1'b1),
        .d(x_busy && x_phase == X_BUS && t + 9'd1 == t_stop), .q(at_stop));
    tmr_reg #(.W(3)) u_tail (.clk(clk), .rst(rst), .en(1'b1),
        .d(!x_busy ? 3'd0 : at_stop ? 3'd1 : (tail == 3'd0 || tail == 3'd7) ? tail : tail + 3'd1), .q(tail));
    wire         t_at_1, t_at_2, t_at_3;
    wire         take = x_busy && !x_read && (x_phase == X_BUS) && in_data;
    wire         prefetch0 = x_busy && !x_read && !x_train && (x_phase == X_BUS)
                             && (t_at_1 || (take && ser_j == 4'd0));
    wire         prefetch1 = x_busy && !x_read && !x_train && (x_phase == X_BUS)
                             && (t_at_2 || (take && ser_j == 4'd1));
    assign stage_raddr = {slot_index, ser_u[3:0], prefetch1};

    always @(posedge clk) begin
        fetch_h0 <= prefetch0;
        fetch_h1 <= prefetch1;
        if (fetch_h0)
            ser_next[143:72] <= {stage_rdata[63:0], stage_rdata[71:64]};
        if (fetch_h1)
            ser_next[71:0]   <= {stage_rdata[63:0], stage_rdata[71:64]};
        if (x_busy && !x_read && t == T_DATA[8:0] - 9'd1)
            ser_cur <= ser_next;
        else if (take)
            ser_cur <= (ser_j == 4'd8) ? ser_next : {ser_cur[127:0], 16'd0};
    end

    // ------------------------------------------------------------------------
    // Command words
    // ------------------------------------------------------------------------
    wire [47:0] ca = {x_read, 1'b0, 1'b1, 10'd0, x_addr[21:3], 13'd0, x_addr[2:0]};

    // ------------------------------------------------------------------------
    // Burst plan
    // ------------------------------------------------------------------------
    // The next write and read bursts are worked out two cycles ahead from the
    // voted pointers, so a start only selects. A write commits three cycles
    // before the bus goes idle, and no burst starts for two cycles after a
    // read flush, so the plan is current at every start. A read commit only
    // frees units and keeps lvl - ahead, which leaves the plan on the safe
    // side. A packet is taken only while 16 units are free, which costs 15
    // units of the ring and keeps slot_units out of the room test.
    localparam [18:0] NEAR_END = UNITS - 19'd16;

    // Bus words and stop times of a burst to the ring end, or of a short read,
    // come from tables on five pointer bits, so no multiply follows a carry.
    function [7:0] end_words;
        input [4:0] position;
        reg   [4:0] left;
        integer     k;
        begin
            end_words = 8'd0;
            for (k = 0; k < 32; k = k + 1)
                if (position == k[4:0]) begin
                    left      = UNITS[4:0] - k[4:0];
                    end_words = {left, 3'd0} + {3'd0, left};
                end
        end
    endfunction

    // A short read has fewer than 16 units, so four bits of its count are
    // enough and each word bit is one LUT.
    function [7:0] unit_words;
        input [3:0] count;
        integer k;
        begin
            unit_words = 8'd0;
            for (k = 0; k < 16; k = k + 1)
                if (count == k[3:0])
                    unit_words = {1'b0, k[3:0], 3'd0} + {4'd0, k[3:0]};
        end
    endfunction

    // stage 1: pointer arithmetic
    wire        room, near_w, near_r, avail_any, avail_16, level_ok;
    wire [4:0]  end_w, end_r, avail_low;
    wire [7:0]  end_w_words, end_r_words, avail_words;
    wire [21:0] wr_word, fetch_word;
    wire [18:0] avail_all = lvl - ahead;

    tmr_reg #(.W(6)) u_plan_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({lvl <= NEAR_END, wr >= NEAR_END, fetch >= NEAR_END, avail_all != 19'd0,
            avail_all >= 19'd16, link_level <= 10'd456}),
        .q({room, near_w, near_r, avail_any, avail_16, level_ok}));
    tmr_reg #(.W(15)) u_plan_ends (.clk(clk), .rst(rst), .en(1'b1),
        .d({UNITS[4:0] - wr[4:0], UNITS[4:0] - fetch[4:0], avail_all[4:0]}),
        .q({end_w, end_r, avail_low}));
    tmr_reg #(.W(24)) u_plan_end_words (.clk(clk), .rst(rst), .en(1'b1),
        .d({end_words(wr[4:0]), end_words(fetch[4:0]), unit_words(avail_all[3:0])}),
        .q({end_w_words, end_r_words, avail_words}));
    tmr_reg #(.W(44)) u_plan_words (.clk(clk), .rst(rst), .en(1'b1),
        .d({{wr, 3'd0} + {3'd0, wr}, {fetch, 3'd0} + {3'd0, fetch}}),
        .q({wr_word, fetch_word}));

    // stage 2: burst lengths
    // The rest of a packet split at the ring end is its length less the
    // words already written, and its stop time is taken against the words
    // written less T_DATA, which is kept beside w_done.
    wire       w_cont, r_wrap;
    wire [4:0] w_count, r_count;
    wire [7:0] w_words, r_words;
    wire [8:0] w_stop, r_stop;

    (* keep *) wire w_split = (w_done == 5'd0) && near_w && (end_w < slot_units);
    wire [4:0] w_left   = slot_units - w_done;
    wire [7:0] w_left_words = slot_words - done_words;
    wire [8:0] w_left_stop  = {1'b0, slot_words} - done_stop;
    (* keep *) wire r_short = near_r && (avail_16 ? (end_r < 5'd16) : (end_r < avail_low));
    wire       r_to_end = near_r && (avail_16 ? (end_r <= 5'd16) : (end_r <= avail_low));

    wire [4:0] w_next       = w_split ? end_w : w_left;
    wire [7:0] w_next_words = w_split ? end_w_words : w_left_words;
    wire [8:0] end_w_stop   = {1'b0, end_w_words} + T_DATA[8:0];
    wire [8:0] end_r_stop   = {1'b0, end_r_words} + T_DATA[8:0];
    wire [8:0] avail_stop   = {1'b0, avail_words} + T_DATA[8:0];
    wire [8:0] w_next_stop  = w_split ? end_w_stop : w_left_stop;
    // the read without a ring-end cut is formed apart, so r_short selects last
    (* keep *) wire [4:0] r_full       = avail_16 ? 5'd16 : avail_low;
    (* keep *) wire [7:0] r_full_words = avail_16 ? 8'd144 : avail_words;
    (* keep *) wire [8:0] r_full_stop  = avail_16 ? 9'd144 + T_DATA[8:0] : avail_stop;
    wire [4:0] r_next       = r_short ? end_r : r_full;
    wire [7:0] r_next_words = r_short ? end_r_words : r_full_words;
    wire [8:0] r_next_stop  = r_short ? end_r_stop : r_full_stop;

    tmr_reg #(.W(2)) u_plan_go (.clk(clk), .rst(rst), .en(1'b1),
        .d({w_done != 5'd0, r_to_end}), .q({w_cont, r_wrap}));
    tmr_reg #(.W(44)) u_plan_counts (.clk(clk), .rst(rst), .en(1'b1),
        .d({w_next, w_next_words, w_next_stop,
            r_next, r_next_words, r_next_stop}),
        .q({w_count, w_words, w_stop, r_count, r_words, r_stop}));

    // calm_1 is set when the last cycle saw no read flush
    wire calm_1;
    tmr_reg #(.W(1)) u_calm (.clk(clk), .rst(rst), .en(1'b1), .d(!rd_flush), .q(calm_1));

    // The link FIFO's up flag comes from across the device, so it is
    // registered once on entry and the controller acts on that copy only.
    // The rewind at a link reset acts on it registered again, and a read
    // starts only while both the flag and the FIFO are up.
    wire link_up_q, link_seen;
    tmr_reg #(.W(1)) u_link_up   (.clk(clk), .rst(rst), .en(1'b1), .d(link_up),   .q(link_up_q));
    tmr_reg #(.W(1)) u_link_seen (.clk(clk), .rst(rst), .en(1'b1), .d(link_up_q), .q(link_seen));


    // A sum past the ring end wraps. Both candidates are formed at once from
    // the step and the step less the ring size, so only one carry chain lies
    // in the path.
    function [18:0] wrap_add;
        input [18:0] a;
        input [4:0]  b;
        input [19:0] b_less;
        reg   [18:0] s;
        reg   [19:0] w;
        begin
            s = a + {14'd0, b};
            w = {1'b0, a} + b_less;
            wrap_add = w[19] ? s : w[18:0];
        end
    endfunction

    // The drain slot's length is steady from its ready flag to its commit,
    // many cycles later, so its difference to the ring size can lag a cycle.
    wire [19:0] slot_less;
    tmr_reg #(.W(20)) u_slot_less (.clk(clk), .rst(rst), .en(1'b1),
        .d({15'd0, slot_units} - {1'b0, UNITS}), .q(slot_less));

    // A count that gains one step and loses another in the same cycle is
    // summed through a carry-save stage, so only one carry chain follows.
    function [18:0] add_sub;
        input [18:0] a;
        input [4:0]  plus;
        input [4:0]  minus;
        reg   [18:0] b, c, s;
        reg   [17:0] carry;
        begin
            b = {14'd0, plus};
            c = ~{14'd0, minus};
            s = a ^ b ^ c;
            carry = (a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]);
            add_sub = s + {carry, 1'b1};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Decisions registered a cycle ahead
    // ------------------------------------------------------------------------
    // Each flag is formed from registered state one cycle before it is used.
    // The counters and results they test hold still for many cycles around
    // each use, or step by exactly one, so every flag equals the compare it
    // stands for.
    wire       x_end, w_end_now, wait_31, wait_init, step_last, best_short, w_last_now;
    wire       read_started;
    wire       run_longer, read_started_q;
    wire [7:0] run_len_up;
    wire [6:0] step_pos, move_to;
    wire [18:0] fetch_after;

    wire [6:0] move_sum = best_start + best_len[7:1];

    // t = 7 of the drain, from t = 6 a cycle earlier. t steps by one through
    // the drain, which only x_end leaves.
    wire       drain_at_7;
    tmr_reg #(.W(1)) u_drain_at_7 (.clk(clk), .rst(rst), .en(1'b1), .d(x_busy && x_phase == X_DRAIN && t == 9'd6),
                                   .q(drain_at_7));
    wire       x_end_d = x_busy && ((x_phase == X_BUS && !x_read && tail == 3'd3) || drain_at_7);
    wire       w_last_d = at_stop && !x_read && !x_train && (w_done + x_units == slot_units);
    // run_longer compares the registered run_len_up, so it lags the run
    // lengths by two cycles. Both change only at the end of a training
    // read, and the flag is next read at the end of the next one.
    tmr_reg #(.W(9)) u_ahead_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({x_end_d,
            at_stop && !x_read && !x_train,
            wait_count == 15'd30,
            wait_count == INIT_CYCLES[14:0] - 15'd1,
            step + 8'd1 == {STEPS[6:0], 1'b0},
            best_len < MIN_WINDOW[7:0],
            w_last_d,
            run_len_up > best_len,
            read_started}),
        .q({x_end, w_end_now, wait_31, wait_init, step_last, best_short, w_last_now,
            run_longer, read_started_q}));

    // The units a write commit adds to the level, zero in every other cycle.
    // The slot's length holds still from its ready flag to its commit.
    wire [4:0] commit_units;
    tmr_reg #(.W(5)) u_commit_units (.clk(clk), .rst(rst), .en(1'b1), .d(w_last_d ? slot_units : 5'd0),
                                     .q(commit_units));

    // t = 1, 2 and 3 of a running burst, from t a cycle earlier. Only the
    // bus phase reads them, where t steps by one from the start.
    tmr_reg #(.W(3)) u_t_at (.clk(clk), .rst(rst), .en(1'b1),
        .d({x_busy && !x_end && t == 9'd0, x_busy && !x_end && t == 9'd1, x_busy && !x_end && t == 9'd2}),
        .q({t_at_1, t_at_2, t_at_3}));

    // The read window test holds from T_WINDOW to the end of the burst and is
    // only read outside the drain, where t never restarts. A training burst
    // can start in the cycle that ends the last one, hence the x_end term.
    wire       in_window;
    wire       in_window_n = x_busy && !x_end && t + 9'd1 >= T_WINDOW[8:0];
    tmr_reg #(.W(1)) u_in_window (.clk(clk), .rst(rst), .en(1'b1), .d(in_window_n), .q(in_window));
    tmr_reg #(.W(22)) u_ahead_values (.clk(clk), .rst(rst), .en(1'b1),
        .d({(run_len == STEPS[7:0]) ? run_len : run_len + 8'd1,
            (step >= STEPS[7:0]) ? step[6:0] - STEPS[6:0] : step[6:0],
            (move_sum >= STEPS[6:0]) ? move_sum - STEPS[6:0] : move_sum}),
        .q({run_len_up, step_pos, move_to}));
    // the fetch pointer after a read that starts now, applied a cycle later
    tmr_reg #(.W(19)) u_fetch_after (.clk(clk), .rst(rst), .en(1'b1),
        .d(r_wrap ? 19'd0 : fetch + {14'd0, r_count}), .q(fetch_after));

    // Training starts are decided a cycle ahead. The mode, the wait count
    // and the step hold still in the cycle before each start, and x_end is
    // taken from its own input, so the flags match the sequencer's start
    // conditions cycle for cycle.
    wire       train_go, train_read;
    wire       train_write_next = (mode == M_WAIT) && !wait_init && (wait_count == INIT_CYCLES[14:0] - 15'd1);
    wire       train_after_write = (mode == M_TWRITE) && !x_end && x_end_d;
    wire       train_after_step  = (mode == M_TSTEP) && !wait_31 && (wait_count == 15'd30)
                                   && (step + 8'd1 != {STEPS[6:0], 1'b0});
    tmr_reg #(.W(2)) u_train_go (.clk(clk), .rst(rst), .en(1'b1),
        .d({train_write_next || train_after_write || train_after_step, train_after_write || train_after_step}),
        .q({train_go, train_read}));

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    reg        x_done;
    reg        rx_take, rx_fill;
    reg        commit_write, release_slot, step_pulse_high;
    wire       rx_match = (cap_word == pattern_in(rx_left[2:0]));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && ((!rd_commit && rd_commit_units != 5'd0) || (rd_commit && rd_flush)
                       || commit_units != (commit_write ? slot_units : 5'd0)))
            $error("%m: commit steps differ from their flags");

    always @(posedge clk)
        if (!reset && drain_at_7 != (x_busy && x_phase == X_DRAIN && t == 9'd7))
            $error("%m: drain end flag differs from t");

    always @(posedge clk)
        if (!reset && mode == M_TREAD && x_end && x_pass
            && run_longer != (((run_len == STEPS[7:0]) ? run_len : run_len + 8'd1) > best_len))
            $error("%m: longer-run flag differs from the run lengths");
    /* verilator lint_on SYNCASYNCNET */

    // training start against the sequencer's own conditions
    wire train_now = (mode == M_WAIT && wait_init) || (mode == M_TWRITE && x_end)
                     || (mode == M_TSTEP && wait_31 && !step_last);
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && (train_go != train_now || (train_go && train_read != (mode != M_WAIT))))
            $error("%m: training start flag differs from the sequencer");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // rx_left = 0 and rx_left = 1, registered from the count and its step.
    // A burst start loads the count without them, so they are stale in the
    // first cycle of a burst, where the window is still shut and the phase
    // is X_BUS, and nothing reads them there.
    wire       rx_step = rx_take || rx_fill;
    wire       rx_zero, rx_one;
    tmr_reg #(.W(2)) u_rx_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d(rx_step ? {rx_left == 8'd1, rx_left == 8'd2} : {rx_left == 8'd0, rx_left == 8'd1}),
        .q({rx_zero, rx_one}));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && (in_window || (x_busy && x_phase != X_BUS))
            && (rx_zero != (rx_left == 8'd0) || rx_one != (rx_left == 8'd1)))
            $error("%m: received-word flags differ from the count");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // A word that fails the training compare clears x_pass a cycle late.
    // x_pass is read only when the drain ends, eight cycles after the last
    // word, and a start never falls in between, so the flag is exact.
    // The step, the fill and the compare are registered apart and joined
    // after the register, so the compare never meets the take decision.
    wire       word_stepped, word_filled, word_differs;
    tmr_reg #(.W(3)) u_word_check (.clk(clk), .rst(rst), .en(1'b1),
        .d({rx_step, rx_fill, x_train && !rx_match}), .q({word_stepped, word_filled, word_differs}));
    wire       word_missed = word_stepped && (word_filled || word_differs);

    always @* begin
        mode_n        = mode;
        wait_count_n  = wait_count;
        x_busy_n      = x_busy;
        x_read_n      = x_read;
        x_train_n     = x_train;
        x_phase_n     = x_phase;
        t_n           = t;
        x_words_n     = x_words;
        t_stop_n      = t_stop;
        rx_left_n     = rx_left;
        x_addr_n      = x_addr;
        x_pass_n      = x_pass;
        ser_j_n       = ser_j;
        ser_u_n       = ser_u;
        w_done_n      = w_done;
        done_words_n  = done_words;
        done_stop_n   = done_stop;
        x_units_n     = x_units;
        wr_n          = wr;
        rd_n          = rd;
        fetch_n       = fetch;
        lvl_n         = lvl;
        ahead_n       = ahead;
        step_n        = step;
        run_start_n   = run_start;
        run_len_n     = run_len;
        best_start_n  = best_start;
        best_len_n    = best_len;
        move_left_n   = move_left;
        is_trained_n  = is_trained;
        is_failed_n   = is_failed;

        // x_end is only ever set for the last cycle of a write's bus phase
        // or of a read's drain, so it ends the burst as it stands.
        x_done        = x_end;
        rx_take       = 1'b0;
        rx_fill       = 1'b0;
        commit_write  = 1'b0;
        release_slot  = 1'b0;
        step_pulse_high = 1'b0;

        // transaction sequencer
        if (x_busy) begin
            t_n = t + 9'd1;
            if (take)
                ser_j_n = (ser_j == 4'd8) ? 4'd0 : ser_j + 4'd1;
            if (prefetch1)
                ser_u_n = ser_u + 5'd1;

            if (x_read && cap_valid && x_phase != X_DRAIN && !rx_zero && in_window)
                rx_take = 1'b1;

            case (x_phase)
                X_BUS: begin
                    if (x_read && at_stop)
                        x_phase_n = X_RX;
                end
                X_RX: begin
                    if (rx_zero || (rx_take && rx_one)) begin
                        x_phase_n = X_DRAIN;
                        t_n       = 9'd0;
                    end else if (t == {t_stop[8:6] + 3'd1, t_stop[5:0]}) begin
                        x_phase_n = X_FILL;
                    end
                end
                X_FILL: begin
                    rx_fill = !rx_take;
                    if (rx_one) begin
                        x_phase_n = X_DRAIN;
                        t_n       = 9'd0;
                    end
                end
                default: ;
            endcase

            if (rx_take || rx_fill)
                rx_left_n = rx_left - 8'd1;

            if (x_done) begin
                x_busy_n = 1'b0;
                t_n      = 9'd0;
            end
        end

        if (word_missed)
            x_pass_n = 1'b0;

        // mode sequencer
        case (mode)
            M_RST: begin
                wait_count_n = wait_count + 15'd1;
                if (wait_31) begin
                    mode_n       = M_WAIT;
                    wait_count_n = 15'd0;
                end
            end
            M_WAIT: begin
                wait_count_n = wait_count + 15'd1;
                if (wait_init)
                    mode_n = M_TWRITE;
            end
            M_TWRITE: begin
                if (x_done)
                    mode_n = M_TREAD;
            end
            M_TREAD: begin
                if (x_done) begin
                    if (x_pass) begin
                        run_len_n = run_len_up;
                        if (run_len == 8'd0)
                            run_start_n = step_pos;
                        if (run_longer) begin
                            best_len_n   = run_len_up;
                            best_start_n = (run_len == 8'd0) ? step_pos : run_start;
                        end
                    end else begin
                        run_len_n = 8'd0;
                    end
                    mode_n       = M_TSTEP;
                    wait_count_n = 15'd0;
                end
            end
            M_TSTEP, M_TMOVE: begin
                wait_count_n    = wait_count + 15'd1;
                step_pulse_high = (wait_count < 15'd4);
                if (wait_31) begin
                    wait_count_n = 15'd0;
                    if (mode == M_TSTEP) begin
                        step_n = step + 8'd1;
                        if (step_last) begin
                            if (best_short) begin
                                mode_n      = M_FAIL;
                                is_failed_n = 1'b1;
                            end else begin
                                mode_n      = M_TMOVE;
                                move_left_n = move_to;
                            end
                        end else begin
                            mode_n = M_TREAD;
                        end
                    end else begin
                        move_left_n = move_left - 7'd1;
                    end
                end
                // no step is made for a zero move
                if (mode == M_TMOVE && move_left == 7'd0) begin
                    step_pulse_high = 1'b0;
                    mode_n          = M_RUN;
                    is_trained_n    = 1'b1;
                end
            end
            default: ;
        endcase

        // write completion
        // w_end_now and w_last_now are only ever set inside a write burst's
        // bus phase, so they need no further qualification here.
        if (w_last_now) begin
            commit_write = 1'b1;
            release_slot = 1'b1;
            w_done_n     = 5'd0;
            done_words_n = 8'd0;
            done_stop_n  = 9'd0 - T_DATA[8:0];
        end else if (w_end_now) begin
            w_done_n     = w_done + x_units;
            done_words_n = done_words + x_words;
            done_stop_n  = done_stop + {1'b0, x_words};
        end

        if (train_go)
            x_pass_n = 1'b1;

        // pointers
        // The unpacker sends zero units outside a commit, and a commit never
        // meets a flush, so the steps need no select here.
        lvl_n = add_sub(rd_flush ? 19'd0 : lvl, commit_units, rd_commit_units);

        if (read_started_q)
            fetch_n = fetch_after;
        if (rd_flush) begin
            rd_n    = wr;
            fetch_n = wr;
            ahead_n = 19'd0;
        end else if (!link_seen) begin
            fetch_n = rd;
            ahead_n = 19'd0;
        end else begin
            ahead_n = add_sub(ahead, read_started_q ? x_units : 5'd0, rd_commit_units);
            if (rd_commit)
                rd_n = wrap_add(rd, rd_commit_units, rd_commit_less);
        end
        if (commit_write)
            wr_n = wrap_add(wr, slot_units, slot_less);
    end

    // ------------------------------------------------------------------------
    // Burst start
    // ------------------------------------------------------------------------
    // The unpacker's busy flag settles late, so the start is worked out for
    // both of its values and it only selects at the end. With both clear a read may start, and a write goes first
    // unless the last burst was a write and a read is waiting.
    // The run permissions are ANDed ahead of their register: trained, a
    // packet staged or units to read, no read flush in the last two cycles,
    // and for a read the link up. is_trained is set with the step into
    // M_RUN, which is never left.
    wire write_ok, read_pre;
    tmr_reg #(.W(2)) u_run_ok (.clk(clk), .rst(rst), .en(1'b1),
        .d({is_trained_n && slot_ready && (w_done != 5'd0 || room) && calm_1 && !rd_flush,
            is_trained_n && avail_any && level_ok && calm_1 && !rd_flush && link_up_q}),
        .q({write_ok, read_pre}));
    wire run_idle = !x_busy;
    (* keep *) wire late_ok = link_up_q && !rd_busy;
    wire write_a  = run_idle && write_ok && (!last_write || !read_pre);
    wire read_a   = run_idle && read_pre && !(write_ok && !last_write);
    wire write_b  = run_idle && write_ok;

    wire [75:0] hold_d  = {x_busy_n, x_read_n, x_train_n, x_phase_n, t_n, x_words_n, t_stop_n,
                           rx_left_n, x_addr_n, ser_j_n, ser_u_n, x_units_n, last_write};
    wire [75:0] write_d = {3'b100, X_BUS, 9'd0, w_words, w_stop, w_words, w_cont ? 22'd0 : wr_word,
                           4'd0, w_done, w_count, 1'b1};
    wire [75:0] read_d  = {3'b110, X_BUS, 9'd0, r_words, r_stop, r_words, fetch_word,
                           4'd0, w_done, r_count, 1'b0};
    // w_done stays zero through training, since only run writes move it
    wire [75:0] train_d = {1'b1, train_read, 1'b1, X_BUS, 9'd0, TRAIN_WORDS[7:0], TRAIN_STOP,
                           TRAIN_WORDS[7:0], TRAIN_ADDR, 4'd0, 5'd0, 5'd0, last_write};

    // A burst starts only while the controller is idle or in the last cycle
    // of a burst. The hold value there is the registered state with x_busy
    // and t cleared, so the start halves are formed against that, and the
    // sequencer's hold value passes one LUT, selected by an early flag.
    wire        can_start = !x_busy || x_end;
    wire [75:0] idle_d    = {1'b0, x_read, x_train, x_phase, 9'd0, x_words, t_stop,
                             rx_left, x_addr, ser_j, ser_u, x_units, last_write};

    // The keep attributes stop synthesis from folding the late flags back
    // into the start logic, so they stay two LUTs from each register. A
    // training start never meets a run start, so it needs no priority.
    (* keep *) wire [75:0] burst_if_ok  = write_a ? write_d : read_a ? read_d : idle_d;
    (* keep *) wire [75:0] burst_if_not = write_b ? write_d : idle_d;
    (* keep *) wire [75:0] burst_start  = train_go ? train_d : late_ok ? burst_if_ok : burst_if_not;
    assign burst_d      = can_start ? burst_start : hold_d;
    assign read_started = late_ok && read_a;

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && ((can_start && hold_d != idle_d) || (!can_start && train_go)))
            $error("%m: burst start outside an idle or last cycle");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    wire [8:0] t_cs_end = t_stop;
    wire       bus      = x_busy && (x_phase == X_BUS);
    wire [15:0] write_word = x_train ? pattern_out(t[2:0]) : ser_cur[143:128];

    always @(posedge clk or posedge reset)
        if (reset) begin
            phy_rst_n   <= 1'b0;
            phy_cs_n    <= 1'b1;
            phy_ck_run  <= 1'b0;
            phy_dq_oe   <= 1'b0;
            phy_dq      <= 16'd0;
            phy_rwds_oe <= 1'b0;
        end else begin
            phy_rst_n   <= (mode != M_RST);
            phy_cs_n    <= !(bus && t <= t_cs_end);
            phy_ck_run  <= bus && t >= 9'd1 && t < t_cs_end;
            phy_dq_oe   <= bus && (x_read ? t <= 9'd4 : t <= t_cs_end);
            phy_rwds_oe <= bus && !x_read && t >= 9'd10 && t <= t_cs_end;
            case (1'b1)
                (bus && t_at_1): phy_dq <= ca[47:32];
                (bus && t_at_2): phy_dq <= ca[31:16];
                (bus && t_at_3): phy_dq <= ca[15:0];
                take:            phy_dq <= write_word;
                default:         phy_dq <= 16'd0;
            endcase
        end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    // The capture window crosses into cap_clk, so it is formed from the next
    // state of its terms and registered here. It matches the combined window
    // of the same cycle, with no added latency.
    wire window_n = burst_d[75] && burst_d[74] && (burst_d[72:71] == X_BUS || burst_d[72:71] == X_RX)
                    && in_window_n;
    wire window_q;
    tmr_reg_copies u_cap_window (.clk(clk), .rst(rst), .en(1'b1), .d(window_n), .q(window_q),
                                 .copies(cap_window));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && window_q != (x_busy && x_read && (x_phase == X_BUS || x_phase == X_RX) && in_window))
            $error("%m: registered capture window differs from its terms");
    /* verilator lint_on SYNCASYNCNET */
`endif

    assign cap_words = x_words;

    assign pll_phasesel     = 2'b10;
    assign pll_phasedir     = 1'b0;
    assign pll_phasestep    = step_pulse_high && !reset;
    assign pll_phaseloadreg = 1'b0;

    assign slot_release   = release_slot && !reset;
    assign wcommit_valid  = commit_write && !reset;
    assign wcommit_head   = slot_head;
    assign wcommit_events = slot_events;

    assign rd_start      = read_started_q && !reset;
    assign rd_start_unit = fetch;
    assign rd_word_valid = (rx_take || rx_fill) && !x_train && !reset;
    assign rd_word       = rx_fill ? 16'd0 : cap_word;
    assign rd_word_bad   = rx_fill;

    assign trained      = is_trained;
    assign train_failed = is_failed;
    assign level        = lvl;
    assign full         = !room;
endmodule
