// ============================================================================
// flick.v
// Flicker-period detector over 8x8 pixel regions
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
module flick #(
    parameter HEAD = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk,
    input  wire [2:0]   rst,

    input  wire [2:0]   in_valid,
    input  wire [5:0]   in_kind,
    input  wire [19:0]  in_time,
    input  wire [8:0]   in_x,
    input  wire [7:0]   in_y,
    input  wire         in_pol,
    input  wire [1:0]   in_check,
    input  wire [3:0]   in_fresh,

    input  wire [102:0] cfg,

    output wire [2:0]   out_valid,
    output reg  [5:0]   out_kind,
    output reg  [19:0]  out_time,
    output reg  [8:0]   out_x,
    output reg  [7:0]   out_y,
    output reg          out_pol,
    output reg  [1:0]   out_check,

    output reg          cnt_drop_flicker,
    output reg          cnt_drop_token,

    output reg          err_valid,
    output reg  [7:0]   err_ram,
    output reg  [15:0]  err_addr,
    output reg  [1:0]   err_type
);
`include "token.vh"

    localparam [8:0] LAST_ADDR = 9'd399;

    // region state {T0[9:0], P[8:0], Q[5:0], S[3:0]}
    localparam SW = 29;

    // phase codes: founding 0..3 (candidate rank), matching 4..9, locked 10..15
    localparam [3:0] LOCKED     = 4'd10;

    // T0 of an aged or cleared region, t - 640 modulo 1024
    localparam [9:0] AGE_BACK = 10'd384;

    wire reset, in_valid_vote;
    tmr_vote3 u_reset (.in(rst), .out(reset)), u_in_valid_vote (.in(in_valid), .out(in_valid_vote));

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    wire       cfg_en_in   = cfg[12];
    wire [2:0] cfg_k_in    = cfg[15:13];
    wire [3:0] cfg_tol_in  = cfg[19:16];
    wire [9:0] cfg_tmin_in = cfg[29:20];
    wire [9:0] cfg_pmax_in = cfg[39:30];

    // enable acts at the lock decision in stage F, so it switches two stages later
    wire       fl_en;
    wire [2:0] fl_k;
    wire [3:0] fl_tol;
    wire [9:0] fl_tmin;
    wire [9:0] fl_pmax;
    wire       load_update_cfg;
    wire       load_lock_cfg;

    tmr_reg #(.W(27), .INIT({3'd3, 4'd2, 10'd16, 10'd400})) u_update_cfg (
        .clk(clk), .rst(rst), .en(load_update_cfg),
        .d({cfg_k_in, cfg_tol_in, cfg_tmin_in, cfg_pmax_in}), .q({fl_k, fl_tol, fl_tmin, fl_pmax}));
    tmr_reg #(.W(1), .INIT(1'b1)) u_lock_cfg (
        .clk(clk), .rst(rst), .en(load_lock_cfg), .d(cfg_en_in), .q(fl_en));

    // ------------------------------------------------------------------------
    // Region address
    // ------------------------------------------------------------------------
    // Region rows are dealt to the three blocks in turn, 400 regions each,
    // so a clear of all three blocks in parallel takes 400 cycles.
    wire [4:0] region_row = in_y[7:3];
    wire [5:0] region_col = in_x[8:3];
    reg  [1:0] in_block;
    reg  [3:0] in_row3;
    always @(*) begin
        in_block = 2'd0;
        in_row3  = 4'd0;
        case (region_row)
            5'd0,  5'd3,  5'd6,  5'd9,  5'd12, 5'd15, 5'd18, 5'd21, 5'd24, 5'd27: in_block = 2'd0;
            5'd1,  5'd4,  5'd7,  5'd10, 5'd13, 5'd16, 5'd19, 5'd22, 5'd25, 5'd28: in_block = 2'd1;
            default:                                                              in_block = 2'd2;
        endcase
        case (region_row)
            5'd0,  5'd1,  5'd2:  in_row3 = 4'd0;
            5'd3,  5'd4,  5'd5:  in_row3 = 4'd1;
            5'd6,  5'd7,  5'd8:  in_row3 = 4'd2;
            5'd9,  5'd10, 5'd11: in_row3 = 4'd3;
            5'd12, 5'd13, 5'd14: in_row3 = 4'd4;
            5'd15, 5'd16, 5'd17: in_row3 = 4'd5;
            5'd18, 5'd19, 5'd20: in_row3 = 4'd6;
            5'd21, 5'd22, 5'd23: in_row3 = 4'd7;
            5'd24, 5'd25, 5'd26: in_row3 = 4'd8;
            default:             in_row3 = 4'd9;
        endcase
    end
    wire [8:0] in_addr = {in_row3, 5'd0} + {2'd0, in_row3, 3'd0} + {3'd0, region_col};

    // ------------------------------------------------------------------------
    // Scrub, clear and current tick
    // ------------------------------------------------------------------------
    wire [9:0] cur_tick;
    wire [1:0] scrub_block;
    wire [8:0] scrub_addr, clear_addr;
    wire       clear_active;
    wire [9:0] clear_onset;
    wire       join_pending;

    wire [5:0]  fixed_kind = token_kind(in_kind);
    wire [19:0] fixed_time = token_time(in_kind, in_check, in_time, in_x, in_y, in_pol);
    wire        in_keep    = token_good(in_kind, in_check, in_time, in_x, in_y, in_pol);
    wire in_event = in_valid_vote && in_keep && (fixed_kind == KIND_EVENT);
    wire in_join  = in_valid_vote && in_keep && (fixed_kind == KIND_JOIN);
    wire hold     = clear_active || join_pending || in_join;
    wire issue_event = in_event && !hold;
    wire issue_scrub = !in_event && !hold;

    tmr_reg #(.W(10)) u_cur_tick (.clk(clk), .rst(rst), .en(in_valid_vote && in_keep), .d(fixed_time[14:5]), .q(cur_tick));

    wire       scrub_wrap       = (scrub_addr == LAST_ADDR);
    wire [1:0] scrub_block_next = !scrub_wrap ? scrub_block : (scrub_block == 2'd2) ? 2'd0 : scrub_block + 2'd1;
    wire [8:0] scrub_addr_next  = scrub_wrap ? 9'd0 : scrub_addr + 9'd1;
    tmr_reg #(.W(11)) u_scrub (.clk(clk), .rst(rst), .en(issue_scrub),
        .d({scrub_block_next, scrub_addr_next}), .q({scrub_block, scrub_addr}));

    // ------------------------------------------------------------------------
    // Stage A: token and RAM read
    // ------------------------------------------------------------------------
    reg  [5:0]  a_kind;
    reg  [19:0] a_time;
    reg  [8:0]  a_x;
    reg  [7:0]  a_y;
    reg         a_pol, a_scrub;
    reg  [1:0]  a_block, a_check;
    reg  [8:0]  a_addr;
    reg  [9:0]  a_tick;
    reg  [5:0]  a_place;
    reg  [1:0]  a_rank;
    wire        a_valid, a_op;

    // fresh neighbours in steps of two
    wire [1:0] in_rank = (in_fresh >= 4'd7) ? 2'd3 : (in_fresh >= 4'd5) ? 2'd2 :
                         (in_fresh >= 4'd3) ? 2'd1 : 2'd0;

    wire a_drop_token;
    tmr_reg #(.W(3)) u_a_flags (.clk(clk), .rst(rst), .en(1'b1), .q({a_valid, a_op, a_drop_token}),
        .d({in_valid_vote && in_keep, issue_event || issue_scrub, in_valid_vote && !in_keep}));

    always @(posedge clk) begin
        a_kind   <= fixed_kind;
        a_time   <= fixed_time;
        a_x      <= in_x;
        a_y      <= in_y;
        a_pol    <= in_pol;
        a_check  <= in_check;
        a_scrub  <= !issue_event;
        a_block  <= issue_event ? in_block : scrub_block;
        a_addr   <= issue_event ? in_addr : scrub_addr;
        a_tick   <= issue_event ? fixed_time[14:5] : cur_tick;
        a_place  <= {in_y[2:0], in_x[2:0]};
        a_rank   <= in_rank;
    end

    // ------------------------------------------------------------------------
    // Later stages seen by the forwarding
    // ------------------------------------------------------------------------
    wire          d_op, e_op, f_op;
    reg  [1:0]    d_block, e_block, f_block;
    reg  [8:0]    d_addr, e_addr, f_addr;
    reg  [9:0]    e_tick, e_back;
    reg  [SW-1:0] e_base, f_state;
    reg           e_base_unset, f_unset;

    wire a_hit = f_op && a_op && (f_block == a_block) && (f_addr == a_addr);

    // ------------------------------------------------------------------------
    // Stage B: EBR read in progress
    // ------------------------------------------------------------------------
    reg  [5:0]    b_kind;
    reg  [19:0]   b_time;
    reg  [8:0]    b_x;
    reg  [7:0]    b_y;
    reg           b_pol, b_scrub;
    reg  [1:0]    b_block, b_check;
    reg  [8:0]    b_addr;
    reg  [9:0]    b_tick;
    reg  [5:0]    b_place;
    reg  [1:0]    b_rank;
    reg           b_fwd;
    reg  [SW-1:0] b_fwd_state;
    wire          b_valid, b_op;

    tmr_reg #(.W(2)) u_b_flags (.clk(clk), .rst(rst), .en(1'b1), .d({a_valid, a_op}), .q({b_valid, b_op}));

    always @(posedge clk) begin
        b_kind      <= a_kind;
        b_time      <= a_time;
        b_x         <= a_x;
        b_y         <= a_y;
        b_pol       <= a_pol;
        b_check     <= a_check;
        b_scrub     <= a_scrub;
        b_block     <= a_block;
        b_addr      <= a_addr;
        b_tick      <= a_tick;
        b_place     <= a_place;
        b_rank      <= a_rank;
        b_fwd       <= a_hit;
        b_fwd_state <= f_state;
    end

    wire b_hit = f_op && b_op && (f_block == b_block) && (f_addr == b_addr);

    // ------------------------------------------------------------------------
    // Table RAM, three PDPW16KD blocks
    // ------------------------------------------------------------------------
    wire [35:0] f_word, clear_word;

    secded_enc #(.K(SW)) u_enc_f     (.data(f_state), .word(f_word));
    secded_enc #(.K(SW)) u_enc_clear (.data({clear_onset, 19'd0}), .word(clear_word));

    wire [35:0] ram_q [0:2];
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ram
            reg [35:0] mem [0:511];
            reg [35:0] read_word;

            wire       write    = clear_active || (f_op && (f_block == g[1:0]));
            wire [8:0] write_at = clear_active ? clear_addr : f_addr;

            always @(posedge clk) begin
                if (write)
                    mem[write_at] <= clear_active ? clear_word : f_word;
                read_word <= mem[a_addr];
            end
            assign ram_q[g] = read_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage C: selected EBR word and SEC-DED decode
    // ------------------------------------------------------------------------
    // The block select sits ahead of the register of stage C, which leaves
    // stage C the decode alone.
    reg  [5:0]    c_kind;
    reg  [19:0]   c_time;
    reg  [8:0]    c_x;
    reg  [7:0]    c_y;
    reg           c_pol, c_scrub;
    reg  [1:0]    c_block, c_check;
    reg  [8:0]    c_addr;
    reg  [9:0]    c_tick, c_back;
    reg  [5:0]    c_place;
    reg  [1:0]    c_rank;
    reg           c_fwd;
    reg  [SW-1:0] c_fwd_state;
    reg  [35:0]   c_word;
    wire          c_valid, c_op;

    tmr_reg #(.W(2)) u_c_flags (.clk(clk), .rst(rst), .en(1'b1), .d({b_valid, b_op}), .q({c_valid, c_op}));

    always @(posedge clk) begin
        c_kind      <= b_kind;
        c_time      <= b_time;
        c_x         <= b_x;
        c_y         <= b_y;
        c_pol       <= b_pol;
        c_check     <= b_check;
        c_scrub     <= b_scrub;
        c_block     <= b_block;
        c_addr      <= b_addr;
        c_tick      <= b_tick;
        c_back      <= b_tick + AGE_BACK;
        c_place     <= b_place;
        c_rank      <= b_rank;
        c_fwd       <= b_hit || b_fwd;
        c_fwd_state <= b_hit ? f_state : b_fwd_state;
        c_word      <= (b_block == 2'd0) ? ram_q[0] : (b_block == 2'd1) ? ram_q[1] : ram_q[2];
    end

    wire [SW-1:0] ram_state;
    wire          ram_corrected, ram_uncorrectable;
    secded_dec #(.K(SW)) u_dec (.word(c_word), .data(ram_state),
        .corrected(ram_corrected), .uncorrectable(ram_uncorrectable));

    // Same region one stage ahead (adjacent), two stages ahead (near) and
    // at the write port three stages ahead.
    wire c_adjacent = c_op && d_op && (d_block == c_block) && (d_addr == c_addr);
    wire c_near     = c_op && e_op && (e_block == c_block) && (e_addr == c_addr);
    wire c_hit      = c_op && f_op && (f_block == c_block) && (f_addr == c_addr);
    wire c_fresh    = c_op && !c_near && !c_hit && !c_fwd;

    // ------------------------------------------------------------------------
    // Stage D: region state and its tests
    // ------------------------------------------------------------------------
    reg  [5:0]    d_kind;
    reg  [19:0]   d_time;
    reg  [8:0]    d_x;
    reg  [7:0]    d_y;
    reg           d_pol, d_scrub;
    reg  [1:0]    d_check;
    reg  [9:0]    d_tick, d_back;
    reg  [5:0]    d_place;
    reg  [1:0]    d_rank;
    reg  [SW-1:0] d_ram, d_fwd_state;
    reg           d_uncorrectable;
    reg           d_adjacent, d_use_f, d_use_e, d_use_fwd, d_use_ram, d_commit;
    wire          d_valid;

    tmr_reg #(.W(2)) u_d_flags (.clk(clk), .rst(rst), .en(1'b1), .d({c_valid, c_op}), .q({d_valid, d_op}));

    always @(posedge clk) begin
        d_kind          <= c_kind;
        d_time          <= c_time;
        d_x             <= c_x;
        d_y             <= c_y;
        d_pol           <= c_pol;
        d_check         <= c_check;
        d_scrub         <= c_scrub;
        d_block         <= c_block;
        d_addr          <= c_addr;
        d_tick          <= c_tick;
        d_back          <= c_back;
        d_place         <= c_place;
        d_rank          <= c_rank;
        d_ram           <= ram_state;
        d_uncorrectable <= ram_uncorrectable;
        d_fwd_state     <= c_hit ? f_state : c_fwd_state;
        d_adjacent      <= c_adjacent;
        d_use_f         <= c_adjacent ? d_adjacent : c_near;
        d_use_e         <= c_adjacent && !d_adjacent;
        d_use_fwd       <= !c_adjacent && !c_near && (c_hit || c_fwd);
        d_use_ram       <= !c_adjacent && !c_near && !c_hit && !c_fwd;
        d_commit        <= c_valid && kind_is(c_kind, KIND_COMMIT);
    end

    // error report
    always @(posedge clk or posedge reset)
        if (reset) begin
            err_valid <= 1'b0;
            err_ram   <= 8'd0;
            err_addr  <= 16'd0;
            err_type  <= 2'd0;
        end else begin
            err_valid <= c_fresh && (ram_corrected || ram_uncorrectable);
            err_ram   <= 8'd50 + {6'd0, c_block};
            err_addr  <= {7'd0, c_addr};
            err_type  <= ram_uncorrectable ? 2'd2 : 2'd1;
        end

    assign load_update_cfg = d_valid && kind_is(d_kind, KIND_COMMIT);

    // The bases take the settings of a commit in stage D from a plain copy
    // of its flag, which keeps the vote and kind compare off the adders. An
    // upset of the copy changes the bases of one token only.
    //
    // Tick-relative bases, so that each test is a single carry chain after
    // one carry-save level: near is I - P + tol >= 0, long is I - P - tol - 1
    // >= 0, skip is I - 2P + 2 tol >= 0, far is I - 2P - 2 tol - 1 >= 0,
    // onset is I - tmin >= 0 and keep is I - pmax - 1 < 0, with I = t - T0
    // plus 1024 when t - T0 wraps.
    wire [2:0]  next_k    = d_commit ? cfg_k_in    : fl_k;
    wire [3:0]  next_tol  = d_commit ? cfg_tol_in  : fl_tol;
    wire [9:0]  next_tmin = d_commit ? cfg_tmin_in : fl_tmin;
    wire [9:0]  next_pmax = d_commit ? cfg_pmax_in : fl_pmax;
    reg  [12:0] d_near_base, d_long_base, d_skip_base, d_far_base, d_onset_base, d_keep_base;
    reg         d_aged_inside, d_lock_first;
    reg  [3:0]  d_lock_phase;
    always @(posedge clk) begin
        d_near_base   <= {3'd0, c_tick} + {9'd0, next_tol};
        d_long_base   <= {3'd0, c_tick} - {9'd0, next_tol} - 13'd1;
        d_skip_base   <= {3'd0, c_tick} + {8'd0, next_tol, 1'b0};
        d_far_base    <= {3'd0, c_tick} - {8'd0, next_tol, 1'b0} - 13'd1;
        d_onset_base  <= {3'd0, c_tick} - {3'd0, next_tmin};
        d_keep_base   <= {3'd0, c_tick} - {3'd0, next_pmax} - 13'd1;
        d_aged_inside <= (next_tmin > 10'd640);
        d_lock_first  <= (next_k <= 3'd1);
        d_lock_phase  <= {1'b0, next_k} + 4'd2;
    end

    // State read for the event, with the write port and the stages ahead
    // forwarded, selected one-hot to keep two LUT levels ahead of the carry
    // chains. The state of stage E itself is not known yet when the event is
    // adjacent to it, so stage D then tests every state that the update of
    // stage E can leave, and stage E picks one by its outcome.
    wire [SW-1:0] e_in;
    wire [24:0]   e_test;
    wire [SW-1:0] d_read  = d_uncorrectable ? {d_back, 19'd0} : d_ram;
    wire [SW-1:0] d_state = ({SW{d_use_f}}   & f_state)     | ({SW{d_use_e}}   & e_base)
                          | ({SW{d_use_fwd}} & d_fwd_state) | ({SW{d_use_ram}} & d_read);

    // one test set per outcome of stage E
    wire [24:0] test_keep, test_zero, test_interval, test_total, test_tick, test_back;

    flick_test u_test_keep (.region(d_state[28:10]), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_keep));
    flick_test u_test_zero (.region({e_tick, 9'd0}), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_zero));
    flick_test u_test_interval (.region({e_tick, e_test[17:9]}), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_interval));
    flick_test u_test_total (.region({e_tick, e_test[8:0]}), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_total));
    flick_test u_test_tick (.region({e_tick, e_in[18:10]}), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_tick));
    flick_test u_test_back (.region({e_back, 9'd0}), .tick(d_tick), .near_base(d_near_base),
        .long_base(d_long_base), .skip_base(d_skip_base), .far_base(d_far_base),
        .onset_base(d_onset_base), .keep_base(d_keep_base), .test(test_back));

    wire d_event = d_valid && (d_kind == KIND_EVENT) && d_op;

    // ------------------------------------------------------------------------
    // Stage E: region update
    // ------------------------------------------------------------------------
    reg  [5:0]    e_kind;
    reg  [19:0]   e_time;
    reg  [8:0]    e_x;
    reg  [7:0]    e_y;
    reg           e_pol, e_scrub;
    reg  [1:0]    e_check;
    reg  [5:0]    e_place;
    reg  [1:0]    e_rank;
    reg           e_adjacent;
    reg  [24:0]   e_test_keep, e_test_zero, e_test_interval, e_test_total, e_test_tick, e_test_back;
    reg  [5:0]    e_pick;
    reg           e_aged_inside, e_lock_first;
    reg  [3:0]    e_lock_phase;
    wire          e_valid, e_event;

    tmr_reg #(.W(3)) u_e_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({d_valid, d_event, d_op}), .q({e_valid, e_event, e_op}));

    // Outcomes of the update, one-hot in the order keep, zero, interval,
    // total, tick and back: T0 and P kept, T0 = t with P = 0, I, P + I or P
    // kept, or the aged T0 = t - 640 with P = 0. An event that does not
    // follow its own region directly takes the keep set.
    localparam [5:0] OUTCOME_KEEP = 6'b000001;

    wire [5:0] outcome;

    always @(posedge clk) begin
        e_kind          <= d_kind;
        e_time          <= d_time;
        e_x             <= d_x;
        e_y             <= d_y;
        e_pol           <= d_pol;
        e_check         <= d_check;
        e_scrub         <= d_scrub;
        e_block         <= d_block;
        e_addr          <= d_addr;
        e_tick          <= d_tick;
        e_back          <= d_back;
        e_place         <= d_place;
        e_rank          <= d_rank;
        e_base          <= d_state;
        e_base_unset    <= (d_state[18:10] == 9'd0);
        e_adjacent      <= d_adjacent;
        e_test_keep     <= test_keep;
        e_test_zero     <= test_zero;
        e_test_interval <= test_interval;
        e_test_total    <= test_total;
        e_test_tick     <= test_tick;
        e_test_back     <= test_back;
        e_pick          <= d_adjacent ? outcome : OUTCOME_KEEP;
        e_aged_inside   <= d_aged_inside;
        e_lock_first    <= d_lock_first;
        e_lock_phase    <= d_lock_phase;
    end

    assign e_in   = e_adjacent ? f_state : e_base;
    assign e_test = ({25{e_pick[0]}} & e_test_keep)     | ({25{e_pick[1]}} & e_test_zero)
                  | ({25{e_pick[2]}} & e_test_interval) | ({25{e_pick[3]}} & e_test_total)
                  | ({25{e_pick[4]}} & e_test_tick)     | ({25{e_pick[5]}} & e_test_back);

    wire [SW-1:0] next_state;
    wire          next_unset;

    flick_step u_step (
        .state(e_in), .unset(e_adjacent ? f_unset : e_base_unset), .test(e_test), .tick(e_tick),
        .back(e_back), .place(e_place), .rank(e_rank), .on(!e_scrub && e_pol),
        .aged_inside(e_aged_inside), .lock_first(e_lock_first), .lock_phase(e_lock_phase),
        .next_state(next_state), .next_unset(next_unset), .outcome(outcome));

    // ------------------------------------------------------------------------
    // Stage F: write back and lock decision
    // ------------------------------------------------------------------------
    reg  [5:0]  f_kind;
    reg  [19:0] f_time;
    reg  [8:0]  f_x;
    reg  [7:0]  f_y;
    reg         f_pol;
    reg  [1:0]  f_check;
    wire        f_valid, f_event;

    tmr_reg #(.W(3)) u_f_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({e_valid, e_event, e_op}), .q({f_valid, f_event, f_op}));

    always @(posedge clk) begin
        f_kind   <= e_kind;
        f_time   <= e_time;
        f_x      <= e_x;
        f_y      <= e_y;
        f_pol    <= e_pol;
        f_check  <= e_check;
        f_block  <= e_block;
        f_addr   <= e_addr;
        f_state  <= next_state;
        f_unset  <= next_unset;
    end

    assign load_lock_cfg = f_valid && kind_is(f_kind, KIND_COMMIT);

    wire drop  = f_event && fl_en && (f_state[3:0] >= LOCKED);
    wire f_out = f_valid && !drop;

    // boundary register towards the rate controller
    pipe_copies u_out_valid (.clk(clk), .rst(rst), .d({3{f_out}}), .q(out_valid));

    always @(posedge clk or posedge reset)
        if (reset) begin
            cnt_drop_flicker <= 1'b0;
            cnt_drop_token   <= 1'b0;
        end else begin
            cnt_drop_flicker <= drop;
            cnt_drop_token   <= a_drop_token;
        end

    always @(posedge clk) begin
        out_kind   <= f_kind;
        out_time   <= f_time;
        out_x      <= f_x;
        out_y      <= f_y;
        out_pol    <= f_pol;
        out_check  <= f_check;
    end

    // ------------------------------------------------------------------------
    // Clear on reset and JOIN
    // ------------------------------------------------------------------------
    // The clear starts once the JOIN reaches stage E. The last earlier table
    // access is written from stage F in that cycle, and none follows the
    // JOIN. Its tick is taken at the input, where the JOIN has just passed
    // its check.
    wire e_join = e_valid && kind_is(e_kind, KIND_JOIN);
    wire clear_last = clear_active && (clear_addr == LAST_ADDR);

    tmr_reg #(.W(1), .INIT(1)) u_clear_active (.clk(clk), .rst(rst), .en(e_join || clear_last),
        .d(e_join), .q(clear_active));
    tmr_reg #(.W(9)) u_clear_addr (.clk(clk), .rst(rst), .en(e_join || clear_active),
        .d(e_join ? 9'd0 : clear_addr + 9'd1), .q(clear_addr));
    tmr_reg #(.W(10)) u_clear_onset (.clk(clk), .rst(rst), .en(e_join), .d(e_time[14:5] + AGE_BACK),
        .q(clear_onset));
    tmr_reg #(.W(1)) u_join_pending (.clk(clk), .rst(rst), .en(in_join || e_join),
        .d(in_join), .q(join_pending));

    wire unused = &{1'b0, cfg[11:0], cfg[102:40]};
endmodule

// ============================================================================
// Interval tests of one candidate region state
// ============================================================================

module flick_test (
    input  wire [18:0] region,
    input  wire [9:0]  tick,
    input  wire [12:0] near_base,
    input  wire [12:0] long_base,
    input  wire [12:0] skip_base,
    input  wire [12:0] far_base,
    input  wire [12:0] onset_base,
    input  wire [12:0] keep_base,
    output wire [24:0] test
);
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic ge_zero(input [12:0] diff, input wrap);
        ge_zero = !diff[12] || (wrap && diff[12:10] == 3'b111);
    endfunction

    function automatic [12:0] less_two(input [12:0] base, input [12:0] first, input [12:0] second);
        reg [12:0] sum, carry;
        reg [13:0] wide;
        begin
            sum      = base ^ ~first ^ ~second;
            carry    = (base & ~first) | (base & ~second) | (~first & ~second);
            wide     = {sum, 1'b1} + {carry[11:0], 2'b11};
            less_two = wide[13:1];
        end
    endfunction

    // A region whose last onset is 640 or more ticks old is aged before the
    // update, so its interval reads as exactly 640 whenever the scrub came by.
    wire [10:0] age        = {1'b0, tick} - {1'b0, region[18:9]};
    wire        wrap       = age[10];
    wire        aged       = age[9] && (age[8] || age[7]);
    wire [12:0] onset_tick = {3'd0, region[18:9]};
    wire [12:0] period     = {4'd0, region[8:0]};
    wire [12:0] period2    = {3'd0, region[8:0], 1'b0};
    wire        has_period = (region[8:0] != 9'd0);

    wire [12:0] near_diff  = less_two(near_base, onset_tick, period);
    wire [12:0] long_diff  = less_two(long_base, onset_tick, period);
    wire [12:0] skip_diff  = less_two(skip_base, onset_tick, period2);
    wire [12:0] far_diff   = less_two(far_base, onset_tick, period2);
    wire [12:0] onset_diff = onset_base - onset_tick;
    wire [12:0] keep_diff  = keep_base - onset_tick;

    // P + I, which is below 512 when the top bits read 0 (1110 after a wrap)
    wire [12:0] sum      = {3'd0, tick} ^ period ^ ~onset_tick;
    wire [12:0] carry    = ({3'd0, tick} & period) | ({3'd0, tick} & ~onset_tick) | (period & ~onset_tick);
    wire [13:0] wide     = {sum, 1'b1} + {carry[11:0], 2'b01};
    wire [12:0] total    = wide[13:1];
    wire        total_ok = wrap ? (total[12:9] == 4'b1110) : (total[12:9] == 4'b0000);

    wire early = !ge_zero(onset_diff, wrap);
    wire near  = has_period && ge_zero(near_diff, wrap) && !ge_zero(long_diff, wrap);
    wire skip  = has_period && ge_zero(skip_diff, wrap) && !ge_zero(far_diff, wrap);
    wire late  = !has_period || ge_zero(far_diff, wrap);
    wire keep  = !ge_zero(keep_diff, wrap) && !age[9];

    assign test = {aged, early, near, skip, late, keep, total_ok, age[8:0], total[8:0]};
    /* verilator lint_on UNUSEDSIGNAL */
endmodule

// ============================================================================
// Region update from the state and its tests
// ============================================================================

module flick_step (
    input  wire [28:0] state,
    input  wire        unset,
    input  wire [24:0] test,
    input  wire [9:0]  tick,
    input  wire [9:0]  back,
    input  wire [5:0]  place,
    input  wire [1:0]  rank,
    input  wire        on,
    input  wire        aged_inside,
    input  wire        lock_first,
    input  wire [3:0]  lock_phase,
    output wire [28:0] next_state,
    output wire        next_unset,
    output wire [5:0]  outcome
);
    localparam [3:0] MATCHING   = 4'd4;
    localparam [3:0] LOCKED     = 4'd10;
    localparam [3:0] LAST_MISS  = 4'd15;
    localparam [3:0] SKIP_LIMIT = 4'd14;

    wire       aged     = test[24];
    wire       early    = test[23];
    wire       near     = test[22];
    wire       skip     = test[21];
    wire       late     = test[20];
    wire       keep     = test[19];
    wire       total_ok = test[18];
    wire [8:0] interval = test[17:9];
    wire [8:0] total    = test[8:0];

    wire [9:0] onset_tick   = state[28:19];
    wire [8:0] period       = state[18:10];
    wire [5:0] region_place = state[9:4];
    wire [3:0] phase        = state[3:0];

    // state flags
    wire founding   = (phase < MATCHING);
    wire locked     = (phase >= LOCKED);
    wire matching   = !founding && !locked;
    wire pending    = (phase > LOCKED);
    wire unmeasured = founding && unset;
    wire same       = (place == region_place);
    wire better     = (rank > phase[1:0]);
    wire last_miss  = (phase == LAST_MISS);
    wire skip_limit = (phase >= SKIP_LIMIT);
    wire lock_now   = locked || (founding ? lock_first : (phase >= lock_phase));
    wire [3:0] phase_next = founding ? MATCHING : phase + 4'd1;
    wire [3:0] phase_two  = phase + 4'd2;

    // outcomes by state alone, one for each interval class
    wire candidate  = unmeasured && better;
    wire correct    = founding && !unmeasured && same;
    wire take_early = candidate || correct || (pending && same) || (matching && same);
    wire take_step  = same || locked;
    wire found_near = !same && locked && last_miss;
    wire found_skip = !same && locked && skip_limit;

    wire [3:0] rank_phase  = {2'd0, rank};
    wire [3:0] phase_early = candidate ? rank_phase : (pending && same) ? LOCKED : phase;
    wire [3:0] phase_near  = same ? (lock_now ? LOCKED : phase_next)
                           : locked ? (last_miss ? rank_phase : phase_next) : phase;
    wire [3:0] phase_skip  = same ? (locked ? LOCKED : phase)
                           : locked ? (skip_limit ? rank_phase : phase_two) : phase;

    // selection by the interval class
    wire found        = on && !early && (unmeasured ? !keep : near ? found_near : skip ? found_skip : late);
    wire take_tick    = on && (early ? take_early : (unmeasured || ((near || skip) ? take_step : late)));
    wire use_interval = on && !early && keep && (unmeasured || (near ? same : (skip && same && !locked)));
    wire use_total    = on && early && correct;

    reg [3:0] next_phase;
    always @(*) begin
        if (!on)
            next_phase = phase;
        else if (early)
            next_phase = phase_early;
        else if (unmeasured)
            next_phase = keep ? phase : rank_phase;
        else if (near)
            next_phase = phase_near;
        else if (skip)
            next_phase = phase_skip;
        else
            next_phase = late ? rank_phase : phase;
    end

    // aged: founding with no period, and the interval is 640
    wire aged_take = on && (!aged_inside || rank != 2'd0);

    // Every update that changes P also takes the tick, so T0 and P leave by
    // one of six outcomes, which the next event's test sets follow.
    wire out_keep     = !aged && !take_tick;
    wire out_interval = !aged && take_tick && !found && use_interval;
    wire out_total    = !aged && take_tick && !found && !use_interval && use_total && total_ok;
    wire out_tick     = !aged && take_tick && !found && !use_interval && !use_total;
    wire out_back     = aged && !aged_take;
    wire out_zero     = !out_keep && !out_interval && !out_total && !out_tick && !out_back;

    assign outcome = {out_back, out_tick, out_total, out_interval, out_zero, out_keep};

    wire [9:0] next_onset  = out_keep ? onset_tick : out_back ? back : tick;
    wire [8:0] next_period = out_interval ? interval
                           : out_total    ? total
                           : (out_keep || out_tick) ? period
                           : 9'd0;

    // P = 0 of the next state, carried beside it to keep the zero test out
    // of the next update
    assign next_unset = out_interval ? (interval == 9'd0)
                      : out_total    ? (total == 9'd0)
                      : (out_keep || out_tick) ? unset
                      : 1'b1;

    wire [5:0] next_place = aged ? (aged_take ? place : region_place)
                          : (found || (on && early && candidate)) ? place : region_place;
    wire [3:0] aged_phase = aged_take ? rank_phase : 4'd0;

    assign next_state = {next_onset, next_period, next_place, aged ? aged_phase : next_phase};
endmodule
