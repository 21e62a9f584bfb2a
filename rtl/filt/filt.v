// ============================================================================
// filt.v
// Timestamp store and spatiotemporal correlation filter
// ============================================================================

// Slot stages: s0 divide, s1 map, s2 read address, s3 array output, s4 decode,
// s5 merge, s6 age, s7 count and encode, s8 write, decide and output. The
// read edge ends s2 and the write edge ends s8, so the five slots in s6 to
// s10 are in flight for the slot in s5. Stages s9 and s10 keep only the
// own-word update.

module filt #(
    parameter HEAD = 0
) (
    input  wire         clk,
    input  wire [2:0]   rst,

    input  wire [2:0]   link_valid,
    output wire [2:0]   link_credit,
    input  wire [5:0]   link_kind,
    input  wire [19:0]  link_time,
    input  wire [8:0]   link_x,
    input  wire [7:0]   link_y,
    input  wire         link_pol,
    input  wire [1:0]   link_check,

    input  wire         cfg_pending,
    output wire [2:0]   cfg_take,
    output reg  [19:0]  cfg_take_time,
    input  wire [102:0] cfg,

    output wire [2:0]   out_valid,
    output reg  [5:0]   out_kind,
    output reg  [19:0]  out_time,
    output reg  [8:0]   out_x,
    output reg  [7:0]   out_y,
    output reg          out_pol,
    output reg  [1:0]   out_check,
    output reg  [3:0]   out_fresh,

    output reg          cnt_accepted,
    output reg          cnt_drop_filter,
    output reg          cnt_drop_token,

    output wire         err_valid,
    output wire [7:0]   err_ram,
    output wire [15:0]  err_addr,
    output wire [1:0]   err_type,
    input  wire         err_ready,
    input  wire         err_high
);
`include "token.vh"

    localparam [5:0] EVENT  = KIND_EVENT;
    localparam [5:0] TIME   = KIND_TIME;
    localparam [5:0] COMMIT = KIND_COMMIT;
    localparam [5:0] JOIN   = KIND_JOIN;

    localparam LAST  = 10;
    localparam [2:0] JOIN_WAIT = 3'd7;

    function [7:0] ram_id(input [3:0] class_index, input [2:0] block);
        ram_id = {2'd0, class_index, 2'd0} + {4'd0, class_index} + {5'd0, block};
    endfunction

    // the same number as a table of constants, for a class known at elaboration
    function [7:0] class_ram(input [3:0] class_index, input [2:0] block);
        integer b;
        begin
            class_ram = 8'd0;
            for (b = 0; b < 8; b = b + 1)
                if (block == b[2:0])
                    class_ram = ram_id(class_index, b[2:0]);
        end
    endfunction

    localparam TOKEN_W = 6 + 20 + 9 + 8 + 1 + 2;

    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    wire unused_cfg = ^{cfg[102:12], HEAD[0]};

    // ------------------------------------------------------------------------
    // Input crossing from the receiver
    // ------------------------------------------------------------------------
    wire        recv_valid, recv_ready, recv_pol;
    wire [5:0]  recv_kind;
    wire [19:0] recv_time;
    wire [8:0]  recv_x;
    wire [7:0]  recv_y;
    wire [1:0]  recv_check;

    xing_recv #(.W(TOKEN_W), .DEPTH(6)) u_recv (
        .clk        (clk),
        .rst        (rst),
        .link_valid (link_valid),
        .link_data  ({link_kind, link_time, link_x, link_y, link_pol, link_check}),
        .link_credit(link_credit),
        .out_valid  (recv_valid),
        .out_ready  (recv_ready),
        .out_data   ({recv_kind, recv_time, recv_x, recv_y, recv_pol, recv_check})
    );

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    // The token is checked as it leaves the receiver and held in a two-entry
    // stage, so the buffer read does not reach the decision. The receiver is
    // only read while the spare entry is empty, which keeps its ready off the
    // decision too. The stage holds the received time with the select of the
    // mark's time copy, and the corrected time is formed after the register,
    // where its select stands level with the reference voter ahead of the
    // range compare.
    localparam STAGE_W = 1 + 1 + 6 + 2 + 20 + 9 + 8 + 1;

    wire recv_copy = kind_mark(recv_kind) && ^recv_time != recv_check[1] &&
                     ^{recv_x, recv_y, recv_pol} == recv_check[0];

    wire [STAGE_W-1:0] recv_entry = {
        token_good(recv_kind, recv_check, recv_time, recv_x, recv_y, recv_pol), recv_copy,
        token_kind(recv_kind), recv_check, recv_time, recv_x, recv_y, recv_pol};

    wire               in_valid, in_ready, spare_valid;
    reg  [STAGE_W-1:0] head_entry, spare_entry;
    wire               in_good, in_copy, in_pol;
    wire [5:0]         fixed_kind;
    wire [1:0]         in_check;
    wire [19:0]        in_time, fixed_time;
    wire [8:0]         in_x;
    wire [7:0]         in_y;

    (* keep *) wire consume = in_valid && in_ready;
    wire shift    = !in_valid || consume;
    wire load     = recv_valid && recv_ready;
    assign recv_ready = !reset && !spare_valid;

    tmr_reg #(.W(2)) u_stage_valid (.clk(clk), .rst(rst), .en(1'b1),
                                    .d({shift ? (spare_valid || load) : 1'b1,
                                        !shift && (spare_valid || load)}),
                                    .q({in_valid, spare_valid}));

    always @(posedge clk) begin
        if (shift)
            head_entry <= spare_valid ? spare_entry : recv_entry;
        if (load && !shift)
            spare_entry <= recv_entry;
    end

    assign {in_good, in_copy, fixed_kind, in_check, in_time, in_x, in_y, in_pol} = head_entry;
    assign fixed_time = in_copy ? {in_x, in_y, in_pol, in_time[1:0]} : in_time;

    // ------------------------------------------------------------------------
    // Join clear sequence
    // ------------------------------------------------------------------------
    wire       joined, join_wait, clear_active, busy;
    wire [2:0] wait_count;
    wire [8:0] clear_count, clear_tick;

    // A JOIN skips the range compare, which keeps it off the wait and clear
    // flags. Consume and take are kept nets, so the range flag ends the take.
    wire in_keep;
    (* keep *) wire take = consume && in_keep;
    wire join_taken = consume && in_good && fixed_kind == JOIN;
    wire wait_done  = join_wait && wait_count == 3'd0;
    wire clear_done = clear_active && clear_count == 9'd511;

    tmr_reg #(.W(1)) u_joined (.clk(clk), .rst(rst), .en(join_taken), .d(1'b1), .q(joined));
    tmr_reg #(.W(1)) u_wait   (.clk(clk), .rst(rst), .en(join_taken || wait_done),
                               .d(join_taken), .q(join_wait));
    tmr_reg #(.W(3)) u_wait_count (.clk(clk), .rst(rst), .en(join_taken || join_wait),
                               .d(join_taken ? JOIN_WAIT : wait_count - 3'd1), .q(wait_count));
    tmr_reg #(.W(1)) u_clear  (.clk(clk), .rst(rst), .en(wait_done || clear_done),
                               .d(wait_done), .q(clear_active));
    tmr_reg #(.W(9)) u_clear_count (.clk(clk), .rst(rst), .en(wait_done || clear_active),
                               .d(wait_done ? 9'd0 : clear_count + 9'd1), .q(clear_count));

    // The input and the sweep see the wait or clear through a flag of their
    // own, because the clear flag is placed near the store it clears.
    tmr_reg #(.W(1)) u_busy   (.clk(clk), .rst(rst), .en(1'b1),
                               .d(join_taken || join_wait || (clear_active && !clear_done)), .q(busy));

    tmr_reg #(.W(9)) u_clear_tick (.clk(clk), .rst(rst), .en(join_taken),
                               .d(fixed_time[13:5]), .q(clear_tick));

    // ------------------------------------------------------------------------
    // Slot selection
    // ------------------------------------------------------------------------
    wire       behind;
    wire [8:0] cur_tick;
    wire [3:0] sweep_class;
    wire [2:0] sweep_block;
    wire [8:0] sweep_addr;

    wire pause;
    assign in_ready = !reset && !busy && !behind;

    // ------------------------------------------------------------------------
    // Token check and time range
    // ------------------------------------------------------------------------
    // A TIME token more than 255 us after the last TIME or JOIN, or before it,
    // is rejected like a token that fails its check. A JOIN sets the
    // reference, because it restarts sensor time.
    //
    // The upper 12 time bits are compared with the reference's and with the
    // reference's plus one, which is stored beside it, so the test needs no
    // 20-bit subtraction. The two compares and the kind test are kept as
    // nets of their own, so that the out-of-range flag is one LUT after them
    // and the low-byte order.
    wire        reference_valid;
    wire [19:0] reference;
    wire [11:0] reference_next;
    wire        time_kind = fixed_kind == TIME || fixed_kind == COMMIT;
    wire        low_ahead = fixed_time[7:0] >= reference[7:0];
    (* keep *) wire same_high    = fixed_time[19:8] == reference[19:8];
    (* keep *) wire next_high    = fixed_time[19:8] == reference_next;
    (* keep *) wire range_tested = time_kind && reference_valid;
    (* keep *) wire in_far       = range_tested && !(same_high && low_ahead || next_high && !low_ahead);
    wire        dropped   = consume && !in_keep;
    assign in_keep        = in_good && !in_far;

    // Every good TIME, COMMIT or JOIN enables the reference, which keeps its
    // value for one out of range, so the range test stays off the enable.
    wire        reference_load = consume && in_good && (time_kind || fixed_kind == JOIN);
    wire [32:0] reference_word;
    tmr_reg #(.W(33)) u_reference (.clk(clk), .rst(rst), .en(reference_load),
                                   .d(in_far ? reference_word : {1'b1, fixed_time, fixed_time[19:8] + 12'd1}),
                                   .q(reference_word));
    assign {reference_valid, reference, reference_next} = reference_word;
    wire sweep_slot = !reset && joined && !busy && !pause && (behind || !in_valid);

    sweep u_sweep (
        .clk(clk), .rst(rst),
        .enable(joined && !busy && !pause), .pause(pause),
        .token_taken(take), .join_taken(join_taken), .token_tick(fixed_time[13:5]),
        .slot_taken(sweep_slot),
        .behind(behind), .tick(cur_tick),
        .word_class(sweep_class), .word_block(sweep_block), .word_addr(sweep_addr)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    // A new commit waits until the previous one has passed s8, where N is
    // last used, so cfg holds still while both W and N are loaded from it.
    wire [7:0] st_commit;
    wire       st_cmt8;
    wire       commit_busy = |st_commit || st_cmt8;
    wire cfg_taken = take && fixed_kind == TIME && cfg_pending && !commit_busy;

    wire [7:0] window, window_cfg;
    wire [3:0] need, need_cfg;
    assign window_cfg = (cfg[7:0] == 8'd0)  ? 8'd1 : cfg[7:0];
    assign need_cfg   = (cfg[11:8] == 4'd0) ? 4'd1 : cfg[11:8];

    tmr_reg #(.W(8), .INIT(32)) u_window (.clk(clk), .rst(rst), .en(st_commit[6]),
                                          .d(window_cfg), .q(window));
    tmr_reg #(.W(4), .INIT(1))  u_need   (.clk(clk), .rst(rst), .en(st_cmt8),
                                          .d(need_cfg), .q(need));

    // ------------------------------------------------------------------------
    // Slot descriptor, s1 to s8
    // ------------------------------------------------------------------------
    wire [8:0] st_tok;
    reg        st_swp   [0:8];
    reg [5:0]  st_kind  [0:8];
    reg [1:0]  st_check [0:8];
    reg [19:0] st_time  [0:8];
    reg [8:0]  st_x     [0:8];
    reg [7:0]  st_y     [0:8];
    reg        st_pol   [0:8];
    reg [8:0]  st_tick  [0:8];
    reg [3:0]  s0_sw_class, s1_sw_class;
    reg [2:0]  s0_sw_block, s1_sw_block;
    reg [8:0]  s0_sw_addr,  s1_sw_addr;

    // A COMMIT carries its time again in the address fields, as JOIN and LOST
    // do. The kind and fields are replaced from s0 to s1 on the registered
    // commit flag, which keeps the commit decision off the slot data.
    wire [17:0] commit_copy = mark_copy(st_time[0]);

    // A lost or false token or commit flag would lose a mark or a setting,
    // so these flags are triplicated.
    tmr_reg #(.W(18)) u_slot_flags (.clk(clk), .rst(rst), .en(1'b1),
                                    .d({st_tok[7:0], take, st_commit[6:0], cfg_taken, st_commit[7]}),
                                    .q({st_tok, st_commit, st_cmt8}));

    always @(posedge clk) begin : slot_valid
        integer i;
        if (reset) begin
            for (i = 0; i <= 8; i = i + 1)
                st_swp[i] <= 1'b0;
        end else begin
            st_swp[0] <= sweep_slot;
            for (i = 1; i <= 8; i = i + 1)
                st_swp[i] <= st_swp[i-1];
        end
    end

    always @(posedge clk) begin : slot_data
        integer i;
        st_kind[0] <= fixed_kind;
        st_check[0] <= in_check;
        st_time[0] <= fixed_time;
        {st_x[0], st_y[0], st_pol[0]} <= {in_x, in_y, in_pol};
        st_tick[0] <= sweep_slot ? cur_tick : fixed_time[13:5];
        s0_sw_class <= sweep_class;
        s0_sw_block <= sweep_block;
        s0_sw_addr  <= sweep_addr;
        s1_sw_class <= s0_sw_class;
        s1_sw_block <= s0_sw_block;
        s1_sw_addr  <= s0_sw_addr;
        st_kind[1]  <= st_commit[0] ? COMMIT : st_kind[0];
        st_check[1] <= st_commit[0] ? {st_check[0][1], ^commit_copy} : st_check[0];
        {st_x[1], st_y[1], st_pol[1]} <= st_commit[0] ? commit_copy : {st_x[0], st_y[0], st_pol[0]};
        for (i = 1; i <= 8; i = i + 1) begin
            st_time[i] <= st_time[i-1];
            st_tick[i] <= st_tick[i-1];
        end
        for (i = 2; i <= 8; i = i + 1) begin
            st_kind[i]  <= st_kind[i-1];
            st_check[i] <= st_check[i-1];
            st_x[i]     <= st_x[i-1];
            st_y[i]     <= st_y[i-1];
            st_pol[i]   <= st_pol[i-1];
        end
    end

    wire s1_event = st_tok[1] && st_kind[1] == EVENT;

    // ------------------------------------------------------------------------
    // s0: column and group division
    // ------------------------------------------------------------------------
    // x div 5 = (205 x) >> 10 for x below 320, y div 3 = (171 y) >> 9 below 240
    wire [17:0] x_scaled  = {2'd0, st_x[0], 7'd0} + {3'd0, st_x[0], 6'd0} + {6'd0, st_x[0], 3'd0} +
                            {7'd0, st_x[0], 2'd0} + {9'd0, st_x[0]};
    wire [15:0] y_scaled  = {1'd0, st_y[0], 7'd0} + {3'd0, st_y[0], 5'd0} + {5'd0, st_y[0], 3'd0} +
                            {7'd0, st_y[0], 1'd0} + {8'd0, st_y[0]};
    wire [8:0]  col_five  = {1'b0, x_scaled[15:10], 2'd0} + {3'd0, x_scaled[15:10]};
    wire [8:0]  col_rem   = st_x[0] - col_five;
    wire [7:0]  grp_three = {y_scaled[15:9], 1'b0} + {1'b0, y_scaled[15:9]};
    wire [7:0]  row_rem   = st_y[0] - grp_three;

    wire unused_div = ^{x_scaled[17:16], x_scaled[9:0], y_scaled[8:0], col_rem[8:3], row_rem[7:2]};

    reg [5:0] s1_col_div;
    reg [2:0] s1_col_mod;
    reg [6:0] s1_grp;
    reg [1:0] s1_row_mod;
    reg       s1_first_col, s1_last_col, s1_first_row, s1_last_row;

    always @(posedge clk) begin
        s1_col_div   <= x_scaled[15:10];
        s1_col_mod   <= col_rem[2:0];
        s1_grp       <= y_scaled[15:9];
        s1_row_mod   <= row_rem[1:0];
        s1_first_col <= st_x[0] == 9'd0;
        s1_last_col  <= st_x[0] == 9'd319;
        s1_first_row <= st_y[0] == 8'd0;
        s1_last_row  <= st_y[0] == 8'd239;
    end

    // ------------------------------------------------------------------------
    // s1: neighbourhood map
    // ------------------------------------------------------------------------
    wire [9:0]  map_en;
    wire [29:0] map_blk, map_mask;
    wire [89:0] map_addr;
    wire [3:0]  map_class;
    wire [1:0]  map_entry;
    wire [2:0]  map_own_blk;
    wire [8:0]  map_own_addr;

    filt_map u_map (
        .first_col(s1_first_col), .last_col(s1_last_col), .first_row(s1_first_row), .last_row(s1_last_row),
        .col_div(s1_col_div), .col_mod(s1_col_mod), .grp(s1_grp), .row_mod(s1_row_mod),
        .rd_en(map_en), .rd_blk(map_blk), .rd_addr(map_addr), .mask(map_mask),
        .own_class(map_class), .own_entry(map_entry),
        .own_blk(map_own_blk), .own_addr(map_own_addr)
    );

    // per-class word address, s2 to s8
    reg [9:0]  rd_en   [2:8];
    reg [29:0] rd_blk  [2:8];
    reg [89:0] rd_addr [2:8];
    reg [29:0] mask    [2:7];

    // own-word update, s2 to s10
    reg        own_v     [2:LAST];
    reg [3:0]  own_class [2:LAST];
    reg [1:0]  own_entry [2:LAST];
    reg [2:0]  own_blk   [2:LAST];
    reg [8:0]  own_addr  [2:LAST];
    reg [8:0]  own_tick  [2:LAST];

    always @(posedge clk) begin : class_address
        integer i, k;
        if (st_swp[1]) begin
            for (k = 0; k < 10; k = k + 1) begin
                rd_en[2][k]        <= s1_sw_class == k[3:0];
                rd_blk[2][3*k +: 3]  <= s1_sw_block;
                rd_addr[2][9*k +: 9] <= s1_sw_addr;
            end
        end else begin
            rd_en[2]   <= s1_event ? map_en : 10'd0;
            rd_blk[2]  <= map_blk;
            rd_addr[2] <= map_addr;
        end
        mask[2]      <= s1_event ? map_mask : 30'd0;
        own_class[2] <= map_class;
        own_entry[2] <= map_entry;
        own_blk[2]   <= map_own_blk;
        own_addr[2]  <= map_own_addr;
        own_tick[2]  <= st_tick[1];

        for (i = 3; i <= 8; i = i + 1) begin
            rd_en[i]   <= rd_en[i-1];
            rd_blk[i]  <= rd_blk[i-1];
            rd_addr[i] <= rd_addr[i-1];
        end
        for (i = 3; i <= 7; i = i + 1)
            mask[i] <= mask[i-1];
        for (i = 3; i <= LAST; i = i + 1) begin
            own_class[i] <= own_class[i-1];
            own_entry[i] <= own_entry[i-1];
            own_blk[i]   <= own_blk[i-1];
            own_addr[i]  <= own_addr[i-1];
            own_tick[i]  <= own_tick[i-1];
        end
    end

    always @(posedge clk) begin : own_valid
        integer i;
        if (reset) begin
            for (i = 2; i <= LAST; i = i + 1)
                own_v[i] <= 1'b0;
        end else begin
            own_v[2] <= s1_event;
            for (i = 3; i <= LAST; i = i + 1)
                own_v[i] <= own_v[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Store, 10 classes of 5 blocks
    // ------------------------------------------------------------------------
    reg  [9:0]   wr_en;
    reg          wr_all;
    reg  [29:0]  wr_blk;
    reg  [89:0]  wr_addr;
    reg  [359:0] wr_data;
    wire [35:0]  ram_q [0:49];

    genvar gk, gb;
    generate
        for (gk = 0; gk < 10; gk = gk + 1) begin : g_class
            for (gb = 0; gb < 5; gb = gb + 1) begin : g_block
                filt_ram u_ram (
                    .clk(clk),
                    .we(wr_en[gk] && (wr_all || wr_blk[3*gk +: 3] == gb)),
                    .waddr(wr_addr[9*gk +: 9]),
                    .wdata(wr_data[36*gk +: 36]),
                    .raddr(rd_addr[2][9*gk +: 9]),
                    .rdata(ram_q[5*gk + gb])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // s2: same-address bypass against the write of the same edge
    // ------------------------------------------------------------------------
    reg [9:0]   s3_bypass;
    reg [359:0] s3_bypass_word;

    always @(posedge clk) begin : bypass_compare
        integer k;
        for (k = 0; k < 10; k = k + 1)
            s3_bypass[k] <= wr_en[k] && (wr_all || wr_blk[3*k +: 3] == rd_blk[2][3*k +: 3]) &&
                            wr_addr[9*k +: 9] == rd_addr[2][9*k +: 9];
        s3_bypass_word <= wr_data;
    end

    // ------------------------------------------------------------------------
    // s3: block select
    // ------------------------------------------------------------------------
    reg [359:0] selected, s4_raw;
    reg [2:0]   block;

    always @* begin : block_select
        integer k;
        for (k = 0; k < 10; k = k + 1) begin
            block = rd_blk[3][3*k +: 3];
            if (s3_bypass[k])
                selected[36*k +: 36] = s3_bypass_word[36*k +: 36];
            else
                case (block)
                    3'd1:    selected[36*k +: 36] = ram_q[5*k + 1];
                    3'd2:    selected[36*k +: 36] = ram_q[5*k + 2];
                    3'd3:    selected[36*k +: 36] = ram_q[5*k + 3];
                    3'd4:    selected[36*k +: 36] = ram_q[5*k + 4];
                    default: selected[36*k +: 36] = ram_q[5*k];
                endcase
        end
    end

    always @(posedge clk)
        s4_raw <= selected;

    // ------------------------------------------------------------------------
    // s4: SEC-DED decode
    // ------------------------------------------------------------------------
    wire [289:0] dec_data;
    wire [9:0]   dec_sec, dec_ded;
    reg  [269:0] s5_data;
    reg  [9:0]   s5_sec, s5_ded;

    generate
        for (gk = 0; gk < 10; gk = gk + 1) begin : g_dec
            secded_dec #(.K(29)) u_dec (
                .word(s4_raw[36*gk +: 36]),
                .data(dec_data[29*gk +: 29]),
                .corrected(dec_sec[gk]),
                .uncorrectable(dec_ded[gk])
            );
        end
    endgenerate

    wire unused_spare;
    assign unused_spare = ^{dec_data[28:27], dec_data[57:56], dec_data[86:85], dec_data[115:114],
                            dec_data[144:143], dec_data[173:172], dec_data[202:201],
                            dec_data[231:230], dec_data[260:259], dec_data[289:288]};

    always @(posedge clk) begin : decoded
        integer k;
        for (k = 0; k < 10; k = k + 1)
            s5_data[27*k +: 27] <= dec_data[29*k +: 27];
        s5_sec <= dec_sec & rd_en[4];
        s5_ded <= dec_ded & rd_en[4];
    end

    // ------------------------------------------------------------------------
    // s5: merge with the flight table
    // ------------------------------------------------------------------------
    reg [269:0] merged;
    reg [8:0]   entry_value;
    reg         hit;
    reg [269:0] s6_view;
    reg [9:0]   s6_ded;
    reg [9:0]   s5_match [6:LAST];

    // The word compares against the flight table are made one stage early
    // on the same pipeline values, so only the entry select and the
    // priority chain remain in s5.
    always @(posedge clk) begin : flight_match
        integer f, k;
        for (f = 6; f <= LAST; f = f + 1)
            for (k = 0; k < 10; k = k + 1)
                s5_match[f][k] <= own_class[f-1] == k[3:0] && own_blk[f-1] == rd_blk[4][3*k +: 3] &&
                                  own_addr[f-1] == rd_addr[4][9*k +: 9];
    end

    always @* begin : flight_merge
        integer j, k, f;
        for (k = 0; k < 10; k = k + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                entry_value = s5_ded[k] ? (st_tick[5] ^ 9'h100) : s5_data[27*k + 9*j +: 9];
                // oldest first, so the youngest older update is applied last
                for (f = LAST; f >= 6; f = f - 1) begin
                    hit = own_v[f] && s5_match[f][k] && own_entry[f] == j[1:0];
                    if (hit)
                        entry_value = own_tick[f];
                end
                merged[27*k + 9*j +: 9] = entry_value;
            end
        end
    end

    always @(posedge clk) begin
        s6_view <= merged;
        s6_ded  <= s5_ded;
    end

    // ------------------------------------------------------------------------
    // s5: error reports
    // ------------------------------------------------------------------------
    // A word is reported when its slot writes it back. A younger slot that
    // reads the same word inside the flight window finds the same error
    // before the repair lands, so that repeat is dropped.
    reg [9:0]  s5_writes, found;
    reg [29:0] rep_blk;
    reg [89:0] rep_addr;
    reg [29:0] rep_age;

    always @* begin : report_find
        integer k;
        for (k = 0; k < 10; k = k + 1) begin
            s5_writes[k] = rd_en[5][k] && (st_swp[5] || s5_ded[k] ||
                           (own_v[5] && own_class[5] == k[3:0]));
            found[k] = s5_writes[k] && (s5_sec[k] || s5_ded[k]) &&
                       !(rep_age[3*k +: 3] != 3'd0 && rep_blk[3*k +: 3] == rd_blk[5][3*k +: 3] &&
                         rep_addr[9*k +: 9] == rd_addr[5][9*k +: 9]);
        end
    end

    always @(posedge clk) begin : report_recent
        integer k;
        for (k = 0; k < 10; k = k + 1)
            if (reset)
                rep_age[3*k +: 3] <= 3'd0;
            else if (found[k]) begin
                rep_blk[3*k +: 3]  <= rd_blk[5][3*k +: 3];
                rep_addr[9*k +: 9] <= rd_addr[5][9*k +: 9];
                rep_age[3*k +: 3]  <= 3'd5;
            end else if (rep_age[3*k +: 3] != 3'd0)
                rep_age[3*k +: 3] <= rep_age[3*k +: 3] - 3'd1;
    end

    // ------------------------------------------------------------------------
    // Report queue, one record per slot
    // ------------------------------------------------------------------------
    // A record holds every report of one slot, so a slot that finds several
    // words in error takes one entry and is sent out over several cycles.
    localparam [4:0] QUEUE_HIGH = 5'd4;

    (* ram_style = "distributed" *) reg [139:0] records [0:15];
    wire [4:0] queue_head, queue_tail;

    // The record is written from s6, where the slot's addresses and error
    // types are already registered, to keep the repeat test off the write
    // enable of the distributed RAM.
    reg [9:0] s6_found;
    always @(posedge clk)
        s6_found <= reset ? 10'd0 : found;

    wire [4:0] queue_level = queue_tail - queue_head;
    wire queue_empty = queue_head == queue_tail;
    wire queue_full  = queue_head == {~queue_tail[4], queue_tail[3:0]};
    wire push        = |s6_found && !queue_full;

    always @(posedge clk)
        if (push)
            records[queue_tail[3:0]] <= {s6_found, s6_ded, rd_blk[6], rd_addr[6]};

    // The sweep stops while this queue or the host's is above its mark.
    // The host's ready and mark arrive registered once more here.
    reg ready_seen, high_seen, queue_high;
    always @(posedge clk) begin
        ready_seen <= err_ready;
        high_seen  <= err_high;
        queue_high <= queue_level >= QUEUE_HIGH;
    end
    assign pause = high_seen || queue_high;

    // The record at the head is copied into a register before its reports
    // are picked, which keeps the distributed RAM read off the pick path.
    // The next record is copied in the cycle the last report of the held one
    // goes out, so the queue still sends one report in every cycle.
    reg         held;
    reg [139:0] held_record;
    reg [9:0]   sent;

    wire [9:0]  rec_found  = held_record[139:130];
    wire [9:0]  rec_double = held_record[129:120];
    wire [29:0] rec_blk    = held_record[119:90];
    wire [89:0] rec_addr   = held_record[89:0];
    wire [9:0]  left       = held ? rec_found & ~sent : 10'd0;

    // The lowest remaining report is picked. The tests are written as wide
    // reductions, because a running OR over the classes was mapped as a
    // chain, which also carried the free-cycle test of the lost counts.
    reg [9:0] pick;
    reg       several;
    always @* begin : report_pick
        integer k;
        for (k = 0; k < 10; k = k + 1)
            pick[k] = ready_seen && left[k] && (left & ((10'd1 << k) - 10'd1)) == 10'd0;
        several = ready_seen ? |(left & ~pick) : |left;
    end

    // The RAM number of every class is formed from the held record beside
    // the pick, so no adder follows the pick.
    reg [7:0] pick_ram;
    reg [8:0] pick_addr;
    reg       pick_double;
    always @* begin : report_select
        integer k;
        pick_ram    = 8'd0;
        pick_addr   = 9'd0;
        pick_double = 1'b0;
        for (k = 0; k < 10; k = k + 1)
            if (pick[k]) begin
                pick_ram    = pick_ram | class_ram(k[3:0], rec_blk[3*k +: 3]);
                pick_addr   = pick_addr | rec_addr[9*k +: 9];
                pick_double = pick_double | rec_double[k];
            end
    end

    // An empty remainder also frees the register, so an upset in the sent
    // mask cannot hang the queue.
    wire finishing = !several;
    wire pop       = finishing && !queue_empty;

    tmr_reg #(.W(5)) u_queue_tail (.clk(clk), .rst(rst), .en(push),
                                   .d(queue_tail + 5'd1), .q(queue_tail));
    tmr_reg #(.W(5)) u_queue_head (.clk(clk), .rst(rst), .en(pop),
                                   .d(queue_head + 5'd1), .q(queue_head));

    // ------------------------------------------------------------------------
    // Lost records
    // ------------------------------------------------------------------------
    // A record that finds the queue full is counted report by report. The
    // counts leave as reports of type 3 (uncorrectable) and 0 (corrected) in
    // cycles without a picked report, each type 3 naming the first word lost
    // since its count was last zero.
    wire       lost = |s6_found && queue_full;
    reg  [2:0] lost_ded_add, lost_sec_add;
    reg  [3:0] lost_class;
    always @* begin : lost_find
        integer k;
        lost_ded_add = 3'd0;
        lost_sec_add = 3'd0;
        lost_class   = 4'd0;
        for (k = 9; k >= 0; k = k - 1)
            if (s6_found[k] && s6_ded[k]) begin
                lost_ded_add = lost_ded_add + 3'd1;
                lost_class   = k[3:0];
            end else if (s6_found[k])
                lost_sec_add = lost_sec_add + 3'd1;
    end

    // The lost record's counts and first word are registered before they
    // are summed, to keep the count off the report decode.
    reg        lost_seen;
    reg  [2:0] lost_ded_seen, lost_sec_seen;
    reg  [15:0] lost_word;
    always @(posedge clk) begin
        lost_seen     <= !reset && lost;
        lost_ded_seen <= lost_ded_add;
        lost_sec_seen <= lost_sec_add;
        lost_word     <= {lost_class, rd_blk[6][3*lost_class +: 3], rd_addr[6][9*lost_class +: 9]};
    end

    wire [15:0] lost_ded, lost_sec;
    wire        free_cycle = ready_seen && !(|left);
    wire        send_ded   = free_cycle && (lost_ded != 16'd0);
    wire        send_sec   = free_cycle && (lost_ded == 16'd0) && (lost_sec != 16'd0);

    // Both sums are formed from registers and the send picks one, so the
    // report decision does not enter the carry chains. A count is sent
    // only when it is above zero, so the sum less one never wraps.
    wire [16:0] ded_add  = lost_seen ? {14'd0, lost_ded_seen} : 17'd0;
    wire [16:0] sec_add  = lost_seen ? {14'd0, lost_sec_seen} : 17'd0;
    wire [16:0] ded_kept = {1'b0, lost_ded} + ded_add;
    wire [16:0] sec_kept = {1'b0, lost_sec} + sec_add;
    wire [16:0] ded_sent = {1'b0, lost_ded} + (ded_add - 17'd1);
    wire [16:0] sec_sent = {1'b0, lost_sec} + (sec_add - 17'd1);
    (* keep *) wire [15:0] ded_held = ded_kept[16] ? 16'hFFFF : ded_kept[15:0];
    (* keep *) wire [15:0] sec_held = sec_kept[16] ? 16'hFFFF : sec_kept[15:0];
    (* keep *) wire [15:0] ded_less = ded_sent[16] ? 16'hFFFF : ded_sent[15:0];
    (* keep *) wire [15:0] sec_less = sec_sent[16] ? 16'hFFFF : sec_sent[15:0];

    tmr_reg #(.W(16)) u_lost_ded (.clk(clk), .rst(rst), .en(1'b1),
                                  .d(send_ded ? ded_less : ded_held), .q(lost_ded));
    tmr_reg #(.W(16)) u_lost_sec (.clk(clk), .rst(rst), .en(1'b1),
                                  .d(send_sec ? sec_less : sec_held), .q(lost_sec));

    wire [15:0] first_lost;
    tmr_reg #(.W(16)) u_first_lost (.clk(clk), .rst(rst),
        .en(lost_seen && lost_ded_seen != 3'd0 && lost_ded == 16'd0), .d(lost_word), .q(first_lost));

    reg       err_v;
    reg [7:0] err_r;
    reg [8:0] err_a;
    reg [1:0] err_t;

    always @(posedge clk) begin
        if (reset) begin
            held  <= 1'b0;
            sent  <= 10'd0;
            err_v <= 1'b0;
        end else begin
            if (finishing)
                held <= !queue_empty;
            sent  <= finishing ? 10'd0 : sent | pick;
            err_v <= |pick || send_ded || send_sec;
        end
        if (pop)
            held_record <= records[queue_head[3:0]];
        if (|pick) begin
            err_r <= pick_ram;
            err_a <= pick_addr;
            err_t <= pick_double ? 2'd2 : 2'd1;
        end else if (send_ded) begin
            err_r <= ram_id(first_lost[15:12], first_lost[11:9]);
            err_a <= first_lost[8:0];
            err_t <= 2'd3;
        end else begin
            err_r <= 8'd0;
            err_a <= 9'd0;
            err_t <= 2'd0;
        end
    end

    assign err_valid = err_v;
    assign err_ram   = err_r;
    assign err_addr  = {7'd0, err_a};
    assign err_type  = err_t;

    // ------------------------------------------------------------------------
    // s6: age, freshness and re-aged words
    // ------------------------------------------------------------------------
    reg [29:0]  hits, s7_hits;
    reg [269:0] aged, s7_word;
    reg [9:0]   writes, s7_wr_en;
    reg [8:0]   age, value;

    always @* begin : aging
        integer j, k;
        for (k = 0; k < 10; k = k + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                value = s6_view[27*k + 9*j +: 9];
                age   = st_tick[6] - value;
                hits[3*k + j] = mask[6][3*k + j] && age < {1'b0, window};
                if (own_v[6] && own_class[6] == k[3:0] && own_entry[6] == j[1:0])
                    aged[27*k + 9*j +: 9] = st_tick[6];
                else if (age[8])
                    aged[27*k + 9*j +: 9] = st_tick[6] ^ 9'h100;
                else
                    aged[27*k + 9*j +: 9] = value;
            end
            writes[k] = rd_en[6][k] && (st_swp[6] || s6_ded[k] ||
                        (own_v[6] && own_class[6] == k[3:0]));
        end
    end

    always @(posedge clk) begin
        s7_hits  <= hits;
        s7_word  <= aged;
        s7_wr_en <= writes;
    end

    // ------------------------------------------------------------------------
    // s7: count, decide and encode
    // ------------------------------------------------------------------------
    reg [4:0] count;
    always @* begin : hit_count
        integer k;
        count = 5'd0;
        for (k = 0; k < 30; k = k + 1)
            count = count + {4'd0, s7_hits[k]};
    end

    wire [359:0] enc_word;
    wire [35:0]  clear_word;
    wire [8:0]   stale_tick = clear_tick ^ 9'h100;

    generate
        for (gk = 0; gk < 10; gk = gk + 1) begin : g_enc
            secded_enc #(.K(29)) u_enc (.data({2'b00, s7_word[27*gk +: 27]}),
                                        .word(enc_word[36*gk +: 36]));
        end
    endgenerate
    secded_enc #(.K(29)) u_clear_enc (.data({2'b00, stale_tick, stale_tick, stale_tick}),
                                      .word(clear_word));

    reg [4:0] s8_count;
    always @(posedge clk) begin : write_port
        integer k;
        s8_count <= count;
        if (clear_active) begin
            wr_en   <= 10'h3ff;
            wr_all  <= 1'b1;
            wr_data <= {10{clear_word}};
            for (k = 0; k < 10; k = k + 1)
                wr_addr[9*k +: 9] <= clear_count;
        end else begin
            wr_en   <= reset ? 10'd0 : s7_wr_en;
            wr_all  <= 1'b0;
            wr_data <= enc_word;
            wr_addr <= rd_addr[7];
        end
        wr_blk <= rd_blk[7];
    end

    // ------------------------------------------------------------------------
    // s8: output
    // ------------------------------------------------------------------------
    wire s8_event = st_kind[8] == EVENT;
    wire s8_pass  = s8_count >= {1'b0, need};

    pipe_copies u_out_valid (.clk(clk), .rst(rst), .d({3{st_tok[8] && (!s8_event || s8_pass)}}),
                             .q(out_valid));
    pipe_copies u_cfg_take  (.clk(clk), .rst(rst), .d({3{cfg_taken}}), .q(cfg_take));

    always @(posedge clk)
        if (reset) begin
            cnt_accepted    <= 1'b0;
            cnt_drop_filter <= 1'b0;
            cnt_drop_token  <= 1'b0;
        end else begin
            cnt_accepted    <= s1_event;
            cnt_drop_filter <= st_tok[8] && s8_event && !s8_pass;
            cnt_drop_token  <= dropped;
        end

    always @(posedge clk) begin
        out_kind      <= st_kind[8];
        out_time      <= st_time[8];
        out_x         <= st_x[8];
        out_y         <= st_y[8];
        out_pol       <= st_pol[8];
        out_check     <= st_check[8];
        out_fresh     <= s8_count[3:0];
        cfg_take_time <= fixed_time;
    end

    wire unused_stage = ^{rd_en[8], rd_blk[8], rd_addr[8], st_swp[7], st_swp[8]};
endmodule
