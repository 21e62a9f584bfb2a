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
    output reg  [1:0]   rd_err,
    output reg  [4:0]   rd_err_slot,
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
    input  wire [5:0]   cnt_drop_token_add,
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
    input  wire         st_link_quiet,
    input  wire [31:0]  link_frames,
    input  wire [31:0]  link_events_a,
    input  wire [31:0]  link_events_b,
    input  wire         link_quiet,
    input  wire [31:0]  up_bad,
    input  wire [4:0]   err_lost_add,
    output wire [31:0]  err_lost,
    output wire [1:0]   count_err,
    output wire [4:0]   count_err_slot,
    input  wire [31:0]  loss_value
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
    // Write port
    // ------------------------------------------------------------------------
    // Writes land a cycle after the command. The strobe of each field is
    // decoded from the command's address and registered, so the staged
    // registers and the commit flags are enabled from flip-flops. The strobes
    // are triplicated because a false one would write a staged register.
    reg  [31:0] write_data;
    always @(posedge clk)
        write_data <= wr_data;

    wire       write_period;
    wire [5:0] write_field [0:1];
    tmr_reg u_write_period (.clk(clk), .rst(rst), .en(1'b1), .d(wr_en && wr_addr == 16'h0008), .q(write_period));
    genvar f;
    generate
        for (f = 0; f < 6; f = f + 1) begin : g_strobe
            tmr_reg #(.W(2)) u_write_field (.clk(clk), .rst(rst), .en(1'b1),
                                            .d({wr_en && wr_addr == {8'h02, 8'd4 * f[7:0]},
                                                wr_en && wr_addr == {8'h01, 8'd4 * f[7:0]}}),
                                            .q({write_field[1][f], write_field[0][f]}));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------
    wire [7:0] last_seq;

    tmr_reg #(.W(16), .INIT(88)) u_period (.clk(clk), .rst(rst), .en(write_period),
                                           .d(write_data[15:0]), .q(telem_period));
    tmr_reg #(.W(8)) u_seq (.clk(clk), .rst(rst), .en(seq_en), .d(seq), .q(last_seq));
    tmr_reg #(.W(32)) u_err_lost (.clk(clk), .rst(rst), .en(1'b1), .d(err_lost + {27'd0, err_lost_add}), .q(err_lost));

    // ------------------------------------------------------------------------
    // Head blocks
    // ------------------------------------------------------------------------
    wire [102:0] staged    [0:1];
    wire [102:0] committed [0:1];
    wire [19:0]  commit_time [0:1];
    wire [1:0]   dirty, in_flight;
    wire [95:0]  step;
    wire [31:0]  drop_full [0:1];
    wire [31:0]  drop_count [0:1];

    wire [1:0]   take   = {cfg_take_b, cfg_take_a};
    wire [1:0]   done   = {commit_done_b, commit_done_a};
    wire [39:0]  take_time = {cfg_take_time_b, cfg_take_time_a};

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_head
            wire [5:0] wr_field = write_field[h];

            // staged set
            tmr_reg #(.W(12), .INIT(FILT_DEFAULT))  u_filt  (.clk(clk), .rst(rst), .en(wr_field[0]), .d(write_data[11:0]), .q(staged[h][11:0]));
            tmr_reg #(.W(28), .INIT(FLICK_DEFAULT)) u_flick (.clk(clk), .rst(rst), .en(wr_field[1]), .d(write_data[27:0]), .q(staged[h][39:12]));
            tmr_reg #(.W(16), .INIT(R_DEFAULT))     u_r     (.clk(clk), .rst(rst), .en(wr_field[2]), .d(write_data[15:0]), .q(staged[h][55:40]));
            tmr_reg #(.W(20), .INIT(D_DEFAULT))     u_d     (.clk(clk), .rst(rst), .en(wr_field[3]), .d(write_data[19:0]), .q(staged[h][75:56]));
            tmr_reg #(.W(16), .INIT(P_DEFAULT))     u_p     (.clk(clk), .rst(rst), .en(wr_field[4]), .d(write_data[15:0]), .q(staged[h][91:76]));
            tmr_reg #(.W(11), .INIT(DP_DEFAULT))    u_dp    (.clk(clk), .rst(rst), .en(wr_field[5]), .d(write_data[10:0]), .q(staged[h][102:92]));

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
            // types 0 and 3 are corrected and uncorrectable reports lost upstream
            wire [2:0] sec_add = {2'd0, err_valid[h]   && !err_type[2*h+1]}  +
                                 {2'd0, err_valid[h+2] && !err_type[2*h+5]}  +
                                 {2'd0, err_valid[h+4] && !err_type[2*h+9]}  +
                                 {2'd0, err_valid[h+6] && !err_type[2*h+13]};
            wire [2:0] ded_add = {2'd0, err_valid[h]   && err_type[2*h+1]}   +
                                 {2'd0, err_valid[h+2] && err_type[2*h+5]}   +
                                 {2'd0, err_valid[h+4] && err_type[2*h+9]}   +
                                 {2'd0, err_valid[h+6] && err_type[2*h+13]};

            // Counters of single events go to the counter RAM. DROP_FULL
            // takes whole packets and DROP_RESET must survive a core reset,
            // so both stay in registers.
            assign step[48*h +: 48] = {6'd0,                     cnt_drop_token_add[3*h +: 3],
                                       {2'd0, cnt_packets[h]},    {2'd0, cnt_lost[h]},
                                       ded_add,                   sec_add,
                                       {2'd0, cnt_bad_word[h]},   {2'd0, cnt_coded[h]},
                                       3'd0,                      {2'd0, cnt_drop_resync[h]},
                                       3'd0,                      {2'd0, cnt_drop_budget[h]},
                                       {2'd0, cnt_drop_flicker[h]}, {2'd0, cnt_drop_filter[h]},
                                       {2'd0, cnt_accepted[h]}};

            tmr_reg #(.W(32)) u_drop_full  (.clk(clk), .rst(rst), .en(1'b1),
                                            .d(drop_full[h] + {16'd0, cnt_drop_full_add[16*h +: 16]}), .q(drop_full[h]));
            tmr_reg #(.W(32)) u_drop_reset (.clk(clk), .rst(brst), .en(1'b1),
                                            .d(drop_count[h] + {16'd0, cnt_drop_reset_add[16*h +: 16]}), .q(drop_count[h]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counter RAM
    // ------------------------------------------------------------------------
    wire [31:0] ram_value;
    wire        ram_corrected, ram_uncorrectable;
    wire        update_corrected, update_uncorrectable;
    wire [4:0]  update_slot;

    host_count u_count (
        .clk(clk), .rst(rst), .add(step),
        .rd_slot({rd_addr[9], rd_addr[5:2]}), .rd_value(ram_value),
        .rd_corrected(ram_corrected), .rd_uncorrectable(ram_uncorrectable),
        .err_corrected(update_corrected), .err_uncorrectable(update_uncorrectable), .err_slot(update_slot)
    );

    assign count_err      = {update_uncorrectable, update_corrected};
    assign count_err_slot = update_slot;

    assign cfg_a         = committed[0];
    assign cfg_b         = committed[1];
    assign cfg_pending_a = dirty[0] && !in_flight[0];
    assign cfg_pending_b = dirty[1] && !in_flight[1];

    // ------------------------------------------------------------------------
    // Link path losses
    // ------------------------------------------------------------------------
    // Events pushed toward the link and never sent are lost only once the
    // path has emptied, so their count is taken while both ends report the
    // path quiet, the ring untrained or its link FIFO down and the framer
    // empty. Each flag crosses in the same snapshot as its count.
    wire [31:0] link_lost_a, link_lost_b;
    wire        link_path_quiet = st_link_quiet && link_quiet;
    tmr_reg #(.W(32)) u_link_lost_a (.clk(clk), .rst(brst), .en(link_path_quiet),
                                     .d(st_pushed_a - link_events_a), .q(link_lost_a));
    tmr_reg #(.W(32)) u_link_lost_b (.clk(clk), .rst(brst), .en(link_path_quiet),
                                     .d(st_pushed_b - link_events_b), .q(link_lost_b));

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    // sums are registered to keep adders out of the read path, so they lag
    // their inputs by one cycle
    reg [31:0] reset_loss_a, reset_loss_b, drop_reset_a, drop_reset_b;
    always @(posedge clk) begin
        reset_loss_a <= st_lost_a + link_lost_a;
        reset_loss_b <= st_lost_b + link_lost_b;
        drop_reset_a <= drop_count[0] + rx_drop_reset_count[31:0];
        drop_reset_b <= drop_count[1] + rx_drop_reset_count[63:32];
    end
    wire [31:0] status = {16'd0, last_seq, 3'd0, st_train_failed, st_full, st_trained, joined[1], joined[0]};

    wire        head   = rd_addr[9];
    wire [7:0]  offset = rd_addr[7:0];
    wire [3:0]  index  = offset[5:2];

    // The read port answers two cycles after the address. The first level
    // picks within the global block, the head settings and the counters, the
    // second picks the block.
    localparam [2:0] BLOCK_NONE    = 3'd0;
    localparam [2:0] BLOCK_GLOBAL  = 3'd1;
    localparam [2:0] BLOCK_CONFIG  = 3'd2;
    localparam [2:0] BLOCK_COUNTER = 3'd3;
    localparam [2:0] BLOCK_LOSS    = 3'd4;

    reg [31:0] global_value, config_value, counter_value;
    reg [2:0]  block;
    reg        global_found, config_found, counter_ram;
    reg [4:0]  counter_slot;

    always @(posedge clk) begin
        global_found <= 1'b1;
        case (rd_addr[7:0])
            8'h00:   global_value <= ID_VALUE;
            8'h04:   global_value <= status;
            8'h08:   global_value <= {16'd0, telem_period};
            8'h0C:   global_value <= up_bad;
            8'h10:   global_value <= st_level;
            8'h14:   global_value <= st_sec;
            8'h18:   global_value <= st_ded;
            8'h1C:   global_value <= link_frames;
            8'h20:   global_value <= link_events_a;
            8'h24:   global_value <= link_events_b;
            8'h28:   global_value <= reset_loss_a;
            8'h2C:   global_value <= reset_loss_b;
            8'h30:   global_value <= err_lost;
            default: begin
                global_value <= 32'd0;
                global_found <= 1'b0;
            end
        endcase

        config_found <= 1'b1;
        case (offset)
            8'h00:   config_value <= {20'd0, staged[head][11:0]};
            8'h04:   config_value <= {4'd0,  staged[head][39:12]};
            8'h08:   config_value <= {16'd0, staged[head][55:40]};
            8'h0C:   config_value <= {12'd0, staged[head][75:56]};
            8'h10:   config_value <= {16'd0, staged[head][91:76]};
            8'h14:   config_value <= {21'd0, staged[head][102:92]};
            8'h18:   config_value <= {dirty[head], 11'd0, commit_time[head]};
            default: begin
                config_value <= 32'd0;
                config_found <= 1'b0;
            end
        endcase

        counter_value <= (index == 4'd6) ? (head ? drop_reset_b : drop_reset_a) : drop_full[head];
        counter_ram   <= (index != 4'd4) && (index != 4'd6);
        counter_slot  <= {head, index};

        if (rd_addr[15:8] == 8'h00)
            block <= BLOCK_GLOBAL;
        else if ((rd_addr[15:8] == 8'h01 || rd_addr[15:8] == 8'h02) && offset[7:6] == 2'b01 && offset[1:0] == 2'b00 && index <= 4'd13)
            block <= BLOCK_COUNTER;
        else if (rd_addr[15:8] == 8'h01 || rd_addr[15:8] == 8'h02)
            block <= BLOCK_CONFIG;
        else if (rd_addr[15:8] == 8'h03 && offset < 8'h70 && offset[1:0] == 2'b00)
            block <= BLOCK_LOSS;
        else
            block <= BLOCK_NONE;
    end

    always @(posedge clk) begin
        case (block)
            BLOCK_GLOBAL:  rd_data <= global_value;
            BLOCK_CONFIG:  rd_data <= config_value;
            BLOCK_COUNTER: rd_data <= counter_ram ? ram_value : counter_value;
            BLOCK_LOSS:    rd_data <= loss_value;
            default:       rd_data <= 32'd0;
        endcase
        rd_hit <= (block == BLOCK_COUNTER) || (block == BLOCK_LOSS) || (block == BLOCK_GLOBAL && global_found) ||
                  (block == BLOCK_CONFIG && config_found);

        // the counter RAM port's error flags travel with the data, so the
        // reader reports them for each read it takes
        rd_err      <= (block == BLOCK_COUNTER && counter_ram) ? {ram_uncorrectable, ram_corrected} : 2'b00;
        rd_err_slot <= counter_slot;
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    reg        write;
    reg [15:0] write_addr;
    integer    e;
    always @(posedge clk) begin
        write      <= wr_en;
        write_addr <= wr_addr;
    end
    always @(posedge clk)
        if (rst == 3'b000) begin
            if (write_period != (write && write_addr == 16'h0008))
                $error("%m: period strobe differs from the write");
            for (e = 0; e < 6; e = e + 1)
                if (write_field[0][e] != (write && {16'd0, write_addr} == 32'h0100 + 4 * e) ||
                    write_field[1][e] != (write && {16'd0, write_addr} == 32'h0200 + 4 * e))
                    $error("%m: field strobe differs from the write");
        end
    /* verilator lint_on SYNCASYNCNET */
`endif

    wire unused = &{1'b0, write_data[31:28], err_valid[8], err_type};
endmodule
