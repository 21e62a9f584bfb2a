// ============================================================================
// rate.v
// Sustained and peak token-bucket rate controller
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
module rate #(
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

    input  wire [102:0] cfg,

    output wire [2:0]   out_valid,
    output reg  [5:0]   out_kind,
    output reg  [19:0]  out_time,
    output reg  [8:0]   out_x,
    output reg  [7:0]   out_y,
    output reg          out_pol,
    output reg  [1:0]   out_check,

    output reg          cnt_drop_budget,
    output reg          cnt_drop_token
);
`include "token.vh"

    localparam [10:0] R_MAX  = 11'd1152;
    localparam [10:0] P_MAX  = 11'd1984;
    localparam [19:0] D_MAX  = 20'd600000;
    localparam [10:0] DP_MAX = 11'd1024;

    // ------------------------------------------------------------------------
    // Clamped settings from the bus
    // ------------------------------------------------------------------------
    wire [15:0] cfg_r  = cfg[55:40];
    wire [19:0] cfg_d  = cfg[75:56];
    wire [15:0] cfg_p  = cfg[91:76];
    wire [10:0] cfg_dp = cfg[102:92];

    wire [10:0] new_r  = (cfg_r > {5'd0, R_MAX}) ? R_MAX : cfg_r[10:0];
    wire [10:0] new_p  = (cfg_p > {5'd0, P_MAX}) ? P_MAX : cfg_p[10:0];
    wire [19:0] new_d  = (cfg_d > D_MAX)  ? D_MAX  : cfg_d;
    wire [10:0] new_dp = (cfg_dp > DP_MAX) ? DP_MAX : cfg_dp;

    // ------------------------------------------------------------------------
    // Stage 1: elapsed time
    // ------------------------------------------------------------------------
    reg  [5:0]  s1_kind;
    reg  [19:0] s1_time;
    reg  [8:0]  s1_x;
    reg  [7:0]  s1_y;
    reg         s1_pol;
    reg  [1:0]  s1_check, s2_check, s3_check, s4_check, s5_check;
    wire        s1_valid, in_valid_vote;
    wire [19:0] t_ref;
    tmr_vote3        u_in_valid_vote (.in(in_valid), .out(in_valid_vote));
    tmr_reg #(.W(1)) u_s1_valid (.clk(clk), .rst(rst), .en(1'b1), .d(in_valid_vote), .q(s1_valid));
    always @(posedge clk) begin
        s1_kind   <= token_kind(in_kind);
        s1_time   <= token_time(in_kind, in_check, in_time, in_x, in_y, in_pol);
        s1_x      <= in_x;
        s1_y      <= in_y;
        s1_pol    <= in_pol;
        s1_check  <= in_check;
    end

    wire s1_keep = token_good(s1_kind, s1_check, s1_time, s1_x, s1_y, s1_pol);
    tmr_reg #(.W(20)) u_t_ref (.clk(clk), .rst(rst), .en(s1_valid && s1_keep), .d(s1_time), .q(t_ref));

    wire [19:0] elapsed = s1_time - t_ref;
    wire [6:0]  s1_dt   = kind_is(s1_kind, KIND_JOIN) ? 7'd0 : (elapsed > 20'd127) ? 7'd127 : elapsed[6:0];

    // ------------------------------------------------------------------------
    // Stage 2: partial products of rate and dt
    // ------------------------------------------------------------------------
    reg  [5:0]  s2_kind;
    reg  [19:0] s2_time;
    reg  [8:0]  s2_x;
    reg  [7:0]  s2_y;
    reg         s2_pol;
    reg  [6:0]  s2_dt;
    wire        s2_valid;

    wire s2_drop_token;
    tmr_reg #(.W(2)) u_s2_valid (.clk(clk), .rst(rst), .en(1'b1), .d({s1_valid && s1_keep, s1_valid && !s1_keep}), .q({s2_valid, s2_drop_token}));
    always @(posedge clk) begin
        s2_kind   <= s1_kind;
        s2_time   <= s1_time;
        s2_x      <= s1_x;
        s2_y      <= s1_y;
        s2_pol    <= s1_pol;
        s2_check  <= s1_check;
        s2_dt     <= s1_dt;
    end

    // Rates switch after the commit token has taken its own refill at the old rate.
    wire        s2_load = s2_valid && kind_is(s2_kind, KIND_COMMIT);
    wire [10:0] rate_r, rate_p;
    tmr_reg #(.W(22), .INIT({11'd1152, 11'd1984})) u_rates (.clk(clk), .rst(rst), .en(s2_load),
        .d({new_r, new_p}), .q({rate_r, rate_p}));

    // shift-and-add, kept out of the DSP blocks
    function [17:0] product_low;
        input [10:0] rate_value;
        input [3:0]  dt;
        begin
            product_low = (dt[0] ? {7'd0, rate_value}       : 18'd0)
                        + (dt[1] ? {6'd0, rate_value, 1'b0} : 18'd0)
                        + (dt[2] ? {5'd0, rate_value, 2'd0} : 18'd0)
                        + (dt[3] ? {4'd0, rate_value, 3'd0} : 18'd0);
        end
    endfunction

    function [17:0] product_high;
        input [10:0] rate_value;
        input [2:0]  dt;
        begin
            product_high = (dt[0] ? {3'd0, rate_value, 4'd0} : 18'd0)
                         + (dt[1] ? {2'd0, rate_value, 5'd0} : 18'd0)
                         + (dt[2] ? {1'd0, rate_value, 6'd0} : 18'd0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 3: refill amounts
    // ------------------------------------------------------------------------
    reg  [5:0]  s3_kind;
    reg  [19:0] s3_time;
    reg  [8:0]  s3_x;
    reg  [7:0]  s3_y;
    reg         s3_pol;
    reg  [17:0] s3_r_low, s3_r_high, s3_p_low, s3_p_high;
    wire        s3_valid;

    tmr_reg #(.W(1)) u_s3_valid (.clk(clk), .rst(rst), .en(1'b1), .d(s2_valid), .q(s3_valid));
    always @(posedge clk) begin
        s3_kind   <= s2_kind;
        s3_time   <= s2_time;
        s3_x      <= s2_x;
        s3_y      <= s2_y;
        s3_pol    <= s2_pol;
        s3_check  <= s2_check;
        s3_r_low  <= product_low(rate_r, s2_dt[3:0]);
        s3_r_high <= product_high(rate_r, s2_dt[6:4]);
        s3_p_low  <= product_low(rate_p, s2_dt[3:0]);
        s3_p_high <= product_high(rate_p, s2_dt[6:4]);
    end

    // ------------------------------------------------------------------------
    // Stage 4: depths and limits
    // ------------------------------------------------------------------------
    reg  [5:0]  s4_kind;
    reg  [19:0] s4_time;
    reg  [8:0]  s4_x;
    reg  [7:0]  s4_y;
    reg         s4_pol;
    reg  [17:0] s4_add_s, s4_add_p;
    wire        s4_valid;

    tmr_reg #(.W(1)) u_s4_valid (.clk(clk), .rst(rst), .en(1'b1), .d(s3_valid), .q(s4_valid));
    always @(posedge clk) begin
        s4_kind   <= s3_kind;
        s4_time   <= s3_time;
        s4_x      <= s3_x;
        s4_y      <= s3_y;
        s4_pol    <= s3_pol;
        s4_check  <= s3_check;
        s4_add_s  <= s3_r_low + s3_r_high;
        s4_add_p  <= s3_p_low + s3_p_high;
    end

    // The commit token clamps to the smaller of the old and new depths, which
    // equals a refill clamp at the old depth followed by one at the new depth.
    wire        s4_load = s4_valid && kind_is(s4_kind, KIND_COMMIT);
    wire [19:0] depth_s;
    wire [10:0] depth_p;
    tmr_reg #(.W(31), .INIT({20'd65536, 11'd1024})) u_depths (.clk(clk), .rst(rst), .en(s4_load),
        .d({new_d, new_dp}), .q({depth_s, depth_p}));

    wire        lower_s     = s4_load && new_d < depth_s;
    wire        lower_p     = s4_load && new_dp < depth_p;
    wire [19:0] use_depth_s = lower_s ? new_d : depth_s;
    wire [10:0] use_depth_p = lower_p ? new_dp : depth_p;
    wire [19:0] one_up_s    = lower_s ? new_d + 20'd1 : depth_s + 20'd1;
    wire [10:0] one_up_p    = lower_p ? new_dp + 11'd1 : depth_p + 11'd1;
    wire [27:0] cap_s       = {use_depth_s, 8'd0};
    wire [18:0] cap_p       = {use_depth_p, 8'd0};

    // ------------------------------------------------------------------------
    // Stage 5: bucket levels, the only recurrence
    // ------------------------------------------------------------------------
    reg  [5:0]  s5_kind;
    reg  [19:0] s5_time;
    reg  [8:0]  s5_x;
    reg  [7:0]  s5_y;
    reg         s5_pol;
    reg  [17:0] s5_add_s, s5_add_p;
    reg  [18:0] s5_take_s, s5_take_p;
    reg  [28:0] s5_limit_s, s5_limit_take_s;
    reg  [19:0] s5_limit_p, s5_limit_take_p;
    reg  [27:0] s5_cap_s;
    reg  [18:0] s5_cap_p;
    reg         s5_cap_ok_s, s5_cap_ok_p;
    reg  [18:0] s5_need_s, s5_need_p, s5_need_take_s, s5_need_take_p;
    wire        s5_valid;

    tmr_reg #(.W(1)) u_s5_valid (.clk(clk), .rst(rst), .en(1'b1), .d(s4_valid), .q(s5_valid));
    always @(posedge clk) begin
        s5_kind         <= s4_kind;
        s5_time         <= s4_time;
        s5_x            <= s4_x;
        s5_y            <= s4_y;
        s5_pol          <= s4_pol;
        s5_check        <= s4_check;
        s5_add_s        <= s4_add_s;
        s5_add_p        <= s4_add_p;
        s5_take_s       <= {1'b0, s4_add_s} - 19'd256;
        s5_take_p       <= {1'b0, s4_add_p} - 19'd256;
        s5_limit_s      <= {1'b0, cap_s} - {11'd0, s4_add_s};
        s5_limit_p      <= {1'b0, cap_p} - {2'd0, s4_add_p};
        s5_limit_take_s <= {1'b0, one_up_s, 8'd0} - {11'd0, s4_add_s};
        s5_limit_take_p <= {1'b0, one_up_p, 8'd0} - {2'd0, s4_add_p};
        s5_cap_s        <= cap_s;
        s5_cap_p        <= cap_p;
        s5_cap_ok_s     <= (use_depth_s != 20'd0);
        s5_cap_ok_p     <= (use_depth_p != 11'd0);
        s5_need_s       <= 19'd256 - {1'b0, s4_add_s};
        s5_need_p       <= 19'd256 - {1'b0, s4_add_p};
        s5_need_take_s  <= 19'd512 - {1'b0, s4_add_s};
        s5_need_take_p  <= 19'd512 - {1'b0, s4_add_p};
    end

    // The level registers hold the clamped level before the take of the last
    // event, and the taken flag says whether 256 is still to come off. Both
    // outcomes of the flag are formed in parallel, so the pass decision only
    // loads the flag and never reaches the 47 level bits in the same cycle.
    wire [27:0] level_s;
    wire [18:0] level_p;
    wire        taken;

    // level plus refill, without and with the pending take
    wire [27:0] sum_s      = level_s + {10'd0, s5_add_s};
    wire [27:0] sum_take_s = level_s + {{9{s5_take_s[18]}}, s5_take_s};
    wire [18:0] sum_p      = level_p + {1'b0, s5_add_p};
    wire [18:0] sum_take_p = level_p + s5_take_p;

    // Each test is the sign of one subtraction, which keeps it on a carry
    // chain. Written as a compare, synthesis built it from five LUT levels.
    wire [29:0] room_s      = {s5_limit_s[28], s5_limit_s} - {2'd0, level_s};
    wire [29:0] room_take_s = {s5_limit_take_s[28], s5_limit_take_s} - {2'd0, level_s};
    wire [20:0] room_p      = {s5_limit_p[19], s5_limit_p} - {2'd0, level_p};
    wire [20:0] room_take_p = {s5_limit_take_p[19], s5_limit_take_p} - {2'd0, level_p};

    wire over_s      = room_s[29];
    wire over_take_s = room_take_s[29];
    wire over_p      = room_p[20];
    wire over_take_p = room_take_p[20];

    // refilled level reaches one token, before the clamp: the level is at
    // least 256 less the refill, or 512 less it with the take
    wire [29:0] short_s      = {2'd0, level_s} - {{11{s5_need_s[18]}}, s5_need_s};
    wire [29:0] short_take_s = {2'd0, level_s} - {{11{s5_need_take_s[18]}}, s5_need_take_s};
    wire [20:0] short_p      = {2'd0, level_p} - {{2{s5_need_p[18]}}, s5_need_p};
    wire [20:0] short_take_p = {2'd0, level_p} - {{2{s5_need_take_p[18]}}, s5_need_take_p};

    wire whole_s      = !short_s[29];
    wire whole_take_s = !short_take_s[29];
    wire whole_p      = !short_p[20];
    wire whole_take_p = !short_take_p[20];

    // The clamp keeps a whole token exactly when the depth is not zero.
    wire ok_s = s5_cap_ok_s && (taken ? whole_take_s : whole_s);
    wire ok_p = s5_cap_ok_p && (taken ? whole_take_p : whole_p);

    wire is_event = s5_valid && (s5_kind == KIND_EVENT);
    wire pass     = is_event && ok_s && ok_p;
    wire drop     = is_event && !pass;

    wire [27:0] next_s = (taken ? over_take_s : over_s) ? s5_cap_s : (taken ? sum_take_s : sum_s);
    wire [18:0] next_p = (taken ? over_take_p : over_p) ? s5_cap_p : (taken ? sum_take_p : sum_p);

    tmr_reg #(.W(28), .INIT(28'd65536 << 8)) u_level_s (.clk(clk), .rst(rst), .en(s5_valid), .d(next_s), .q(level_s));
    tmr_reg #(.W(19), .INIT(19'd1024 << 8))  u_level_p (.clk(clk), .rst(rst), .en(s5_valid), .d(next_p), .q(level_p));
    tmr_reg #(.W(1))                         u_taken   (.clk(clk), .rst(rst), .en(s5_valid), .d(pass),   .q(taken));

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    wire        o_valid, o_drop;
    reg  [5:0]  o_kind;
    reg  [19:0] o_time;
    reg  [8:0]  o_x;
    reg  [7:0]  o_y;
    reg         o_pol;
    reg  [1:0]  o_check;

    tmr_reg #(.W(2)) u_out_flags (.clk(clk), .rst(rst), .en(1'b1), .d({s5_valid && !drop, drop}),
        .q({o_valid, o_drop}));

    always @(posedge clk) begin
        o_kind   <= s5_kind;
        o_time   <= s5_time;
        o_x      <= s5_x;
        o_y      <= s5_y;
        o_pol    <= s5_pol;
        o_check  <= s5_check;
    end

    // boundary register towards the coder
    wire reset_out;
    tmr_vote3 u_reset_out (.in(rst), .out(reset_out));

    pipe_copies u_out_valid (.clk(clk), .rst(rst), .d({3{o_valid}}), .q(out_valid));

    always @(posedge clk or posedge reset_out)
        if (reset_out) begin
            cnt_drop_budget <= 1'b0;
            cnt_drop_token  <= 1'b0;
        end else begin
            cnt_drop_budget <= o_drop;
            cnt_drop_token  <= s2_drop_token;
        end

    always @(posedge clk) begin
        out_kind   <= o_kind;
        out_time   <= o_time;
        out_x      <= o_x;
        out_y      <= o_y;
        out_pol    <= o_pol;
        out_check  <= o_check;
    end

    wire unused = &{1'b0, cfg[39:0], room_s[28:0], room_take_s[28:0], room_p[19:0], room_take_p[19:0],
                         short_s[28:0], short_take_s[28:0], short_p[19:0], short_take_p[19:0]};
endmodule
