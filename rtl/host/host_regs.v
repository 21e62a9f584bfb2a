// ============================================================================
// host_regs.v
// Triplicated register file, commit handshake and counters
// ============================================================================

module host_regs (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [2:0]   brst,

    // access
    input  wire         wr_en,
    input  wire [15:0]  wr_addr,
    input  wire [31:0]  wr_data,
    input  wire [15:0]  rd_addr,
    output reg  [31:0]  rd_data,
    output reg          rd_hit,
    input  wire         seq_en,
    input  wire [7:0]   seq,

    // configuration
    output wire [102:0] cfg_a,
    output wire [102:0] cfg_b,
    output wire         cfg_pending_a,
    output wire         cfg_pending_b,
    input  wire         cfg_take_a,
    input  wire         cfg_take_b,
    input  wire [19:0]  cfg_take_time_a,
    input  wire [19:0]  cfg_take_time_b,
    input  wire         commit_done_a,
    input  wire         commit_done_b,
    output wire [15:0]  telem_period,

    // head counters, {B, A}
    input  wire [1:0]   cnt_accepted,
    input  wire [1:0]   cnt_drop_filter,
    input  wire [1:0]   cnt_drop_flicker,
    input  wire [1:0]   cnt_drop_budget,
    input  wire [1:0]   cnt_drop_resync,
    input  wire [1:0]   cnt_bad_word,
    input  wire [1:0]   cnt_lost,
    input  wire [1:0]   cnt_coded,
    input  wire [1:0]   cnt_packets,
    input  wire [1:0]   joined,
    input  wire [31:0]  cnt_drop_full_add,
    input  wire [31:0]  cnt_drop_reset_add,
    input  wire [63:0]  rx_drop_reset_count,
    input  wire [8:0]   err_valid,
    input  wire [17:0]  err_type,

    // ring and link status
    input  wire [31:0]  st_level,
    input  wire [31:0]  st_sec,
    input  wire [31:0]  st_ded,
    input  wire [31:0]  st_lost_a,
    input  wire [31:0]  st_lost_b,
    input  wire [31:0]  st_pushed_a,
    input  wire [31:0]  st_pushed_b,
    input  wire         st_trained,
    input  wire         st_full,
    input  wire         st_train_failed,
    input  wire [31:0]  link_frames,
    input  wire [31:0]  link_events_a,
    input  wire [31:0]  link_events_b,
    input  wire [31:0]  up_bad,
    input  wire [4:0]   err_lost_add,
    output wire [31:0]  err_lost
);
    localparam [31:0]  ID_VALUE       = 32'h45535031;
    localparam [11:0]  FILT_DEFAULT   = {4'd1, 8'd32};
    localparam [27:0]  FLICK_DEFAULT  = {10'd400, 10'd16, 4'd2, 3'd3, 1'b1};
    localparam [15:0]  R_DEFAULT      = 16'd1152;
    localparam [19:0]  D_DEFAULT      = 20'd65536;
    localparam [15:0]  P_DEFAULT      = 16'd1984;
    localparam [10:0]  DP_DEFAULT     = 11'd1024;
    localparam [102:0] CFG_DEFAULT    = {DP_DEFAULT, P_DEFAULT, D_DEFAULT, R_DEFAULT, FLICK_DEFAULT, FILT_DEFAULT};

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------
    wire wr_global = wr_en && (wr_addr[15:8] == 8'h00);
    wire [7:0] last_seq;

    tmr_reg #(.W(16), .INIT(88)) u_period (.clk(clk), .rst(rst), .en(wr_global && wr_addr[7:0] == 8'h08),
                                           .d(wr_data[15:0]), .q(telem_period));
    tmr_reg #(.W(8)) u_seq (.clk(clk), .rst(rst), .en(seq_en), .d(seq), .q(last_seq));
    tmr_reg #(.W(32)) u_err_lost (.clk(clk), .rst(rst), .en(1'b1), .d(err_lost + {27'd0, err_lost_add}), .q(err_lost));

    // ------------------------------------------------------------------------
    // Head blocks
    // ------------------------------------------------------------------------
    wire [102:0] staged    [0:1];
    wire [102:0] committed [0:1];
    wire [19:0]  commit_time [0:1];
    wire [1:0]   dirty, in_flight;
    wire [31:0]  counter [0:31];

    wire [1:0]   take   = {cfg_take_b, cfg_take_a};
    wire [1:0]   done   = {commit_done_b, commit_done_a};
    wire [39:0]  take_time = {cfg_take_time_b, cfg_take_time_a};

    genvar h, c;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_head
            wire       wr_head = wr_en && (wr_addr[15:8] == h + 1);
            wire [5:0] wr_field;
            for (c = 0; c < 6; c = c + 1) begin : g_field
                assign wr_field[c] = wr_head && (wr_addr[7:0] == 4 * c);
            end

            // staged set
            tmr_reg #(.W(12), .INIT(FILT_DEFAULT))  u_filt  (.clk(clk), .rst(rst), .en(wr_field[0]), .d(wr_data[11:0]), .q(staged[h][11:0]));
            tmr_reg #(.W(28), .INIT(FLICK_DEFAULT)) u_flick (.clk(clk), .rst(rst), .en(wr_field[1]), .d(wr_data[27:0]), .q(staged[h][39:12]));
            tmr_reg #(.W(16), .INIT(R_DEFAULT))     u_r     (.clk(clk), .rst(rst), .en(wr_field[2]), .d(wr_data[15:0]), .q(staged[h][55:40]));
            tmr_reg #(.W(20), .INIT(D_DEFAULT))     u_d     (.clk(clk), .rst(rst), .en(wr_field[3]), .d(wr_data[19:0]), .q(staged[h][75:56]));
            tmr_reg #(.W(16), .INIT(P_DEFAULT))     u_p     (.clk(clk), .rst(rst), .en(wr_field[4]), .d(wr_data[15:0]), .q(staged[h][91:76]));
            tmr_reg #(.W(11), .INIT(DP_DEFAULT))    u_dp    (.clk(clk), .rst(rst), .en(wr_field[5]), .d(wr_data[10:0]), .q(staged[h][102:92]));

            // commit handshake
            tmr_reg u_dirty  (.clk(clk), .rst(rst), .en(1'b1), .d((|wr_field) || (dirty[h] && !take[h])),  .q(dirty[h]));
            tmr_reg u_flight (.clk(clk), .rst(rst), .en(1'b1), .d(take[h] || (in_flight[h] && !done[h])), .q(in_flight[h]));

            // clamps
            wire [7:0]  w    = staged[h][7:0];
            wire [3:0]  n    = staged[h][11:8];
            wire [2:0]  k    = staged[h][15:13];
            wire [3:0]  tol  = staged[h][19:16];
            wire [9:0]  pmax = staged[h][39:30];
            wire [15:0] r    = staged[h][55:40];
            wire [19:0] d    = staged[h][75:56];
            wire [15:0] p    = staged[h][91:76];
            wire [10:0] dp   = staged[h][102:92];
            wire [9:0]  pmax_limit = 10'd511 - {6'd0, tol};

            wire [102:0] clamped = {
                (dp > 11'd1024)     ? 11'd1024     : dp,
                (p > 16'd1984)      ? 16'd1984     : p,
                (d > 20'd600000)    ? 20'd600000   : d,
                (r > 16'd1152)      ? 16'd1152     : r,
                (pmax > pmax_limit) ? pmax_limit   : pmax,
                staged[h][29:16],
                (k == 3'd0)         ? 3'd1         : k,
                staged[h][12],
                (n == 4'd0)         ? 4'd1         : (n > 4'd8) ? 4'd8 : n,
                (w == 8'd0)         ? 8'd1         : w
            };

            tmr_reg #(.W(103), .INIT(CFG_DEFAULT)) u_cfg  (.clk(clk), .rst(rst), .en(take[h]), .d(clamped), .q(committed[h]));
            tmr_reg #(.W(20))                      u_time (.clk(clk), .rst(rst), .en(take[h]), .d(take_time[20*h +: 20]), .q(commit_time[h]));

            // counters
            wire [2:0] sec_add = {2'd0, err_valid[h]   && err_type[2*h+1:2*h]     == 2'd1} +
                                 {2'd0, err_valid[h+2] && err_type[2*h+5:2*h+4]   == 2'd1} +
                                 {2'd0, err_valid[h+4] && err_type[2*h+9:2*h+8]   == 2'd1} +
                                 {2'd0, err_valid[h+6] && err_type[2*h+13:2*h+12] == 2'd1};
            wire [2:0] ded_add = {2'd0, err_valid[h]   && err_type[2*h+1:2*h]     == 2'd2} +
                                 {2'd0, err_valid[h+2] && err_type[2*h+5:2*h+4]   == 2'd2} +
                                 {2'd0, err_valid[h+4] && err_type[2*h+9:2*h+8]   == 2'd2} +
                                 {2'd0, err_valid[h+6] && err_type[2*h+13:2*h+12] == 2'd2};

            wire [15:0] add [0:12];
            assign add[0]  = {15'd0, cnt_accepted[h]};
            assign add[1]  = {15'd0, cnt_drop_filter[h]};
            assign add[2]  = {15'd0, cnt_drop_flicker[h]};
            assign add[3]  = {15'd0, cnt_drop_budget[h]};
            assign add[4]  = cnt_drop_full_add[16*h +: 16];
            assign add[5]  = {15'd0, cnt_drop_resync[h]};
            assign add[6]  = cnt_drop_reset_add[16*h +: 16];
            assign add[7]  = {15'd0, cnt_coded[h]};
            assign add[8]  = {15'd0, cnt_bad_word[h]};
            assign add[9]  = {13'd0, sec_add};
            assign add[10] = {13'd0, ded_add};
            assign add[11] = {15'd0, cnt_lost[h]};
            assign add[12] = {15'd0, cnt_packets[h]};

            for (c = 13; c < 16; c = c + 1) begin : g_spare
                assign counter[16*h+c] = 32'd0;
            end

            // DROP_RESET survives a core reset so that it can count the reset
            for (c = 0; c < 13; c = c + 1) begin : g_count
                tmr_reg #(.W(32)) u_count (.clk(clk), .rst((c == 6) ? brst : rst), .en(1'b1),
                                           .d(counter[16*h+c] + {16'd0, add[c]}), .q(counter[16*h+c]));
            end
        end
    endgenerate

    assign cfg_a         = committed[0];
    assign cfg_b         = committed[1];
    assign cfg_pending_a = dirty[0] && !in_flight[0];
    assign cfg_pending_b = dirty[1] && !in_flight[1];

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    // sums are registered to keep adders out of the read path, so they lag
    // their inputs by one cycle
    reg [31:0] reset_loss_a, reset_loss_b, drop_reset_a, drop_reset_b;
    always @(posedge clk) begin
        reset_loss_a <= st_lost_a + st_pushed_a - link_events_a;
        reset_loss_b <= st_lost_b + st_pushed_b - link_events_b;
        drop_reset_a <= counter[6]  + rx_drop_reset_count[31:0];
        drop_reset_b <= counter[22] + rx_drop_reset_count[63:32];
    end
    wire [31:0] status = {16'd0, last_seq, 3'd0, st_train_failed, st_full, st_trained, joined[1], joined[0]};

    wire        head   = rd_addr[9];
    wire [7:0]  offset = rd_addr[7:0];
    wire [3:0]  index  = offset[5:2];

    // the read port answers one cycle after the address
    reg [31:0] value;
    reg        found;
    always @(posedge clk) begin
        rd_data <= value;
        rd_hit  <= found;
    end

    always @(*) begin
        value = 32'd0;
        found = 1'b1;
        if (rd_addr[15:8] == 8'h00) begin
            case (rd_addr[7:0])
                8'h00:   value = ID_VALUE;
                8'h04:   value = status;
                8'h08:   value = {16'd0, telem_period};
                8'h0C:   value = up_bad;
                8'h10:   value = st_level;
                8'h14:   value = st_sec;
                8'h18:   value = st_ded;
                8'h1C:   value = link_frames;
                8'h20:   value = link_events_a;
                8'h24:   value = link_events_b;
                8'h28:   value = reset_loss_a;
                8'h2C:   value = reset_loss_b;
                8'h30:   value = err_lost;
                default: found = 1'b0;
            endcase
        end else if (rd_addr[15:8] == 8'h01 || rd_addr[15:8] == 8'h02) begin
            case (offset)
                8'h00:   value = {20'd0, staged[head][11:0]};
                8'h04:   value = {4'd0,  staged[head][39:12]};
                8'h08:   value = {16'd0, staged[head][55:40]};
                8'h0C:   value = {12'd0, staged[head][75:56]};
                8'h10:   value = {16'd0, staged[head][91:76]};
                8'h14:   value = {21'd0, staged[head][102:92]};
                8'h18:   value = {dirty[head], 11'd0, commit_time[head]};
                8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h5C,
                8'h60, 8'h64, 8'h68, 8'h6C, 8'h70:
                         value = counter[{head, index}];
                8'h58:   value = head ? drop_reset_b : drop_reset_a;
                default: found = 1'b0;
            endcase
        end else begin
            found = 1'b0;
        end
    end

    wire unused = &{1'b0, wr_data[31:28], err_valid[8], err_type[17:16]};
endmodule
