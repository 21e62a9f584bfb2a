// ============================================================================
// host.v
// Host link, registers, telemetry and reset controller
// ============================================================================

module host (
    input  wire         osc_clk,
    input  wire         board_rst,
    input  wire         pll_locked,
    output wire [2:0]   req_rx_a,
    output wire [2:0]   req_rx_b,
    output wire [2:0]   req_core,
    output wire [2:0]   req_hram,
    output wire [2:0]   req_link,
    output wire [2:0]   req_up,
    output wire [2:0]   req_board,

    input  wire         core_clk,
    input  wire [2:0]   core_rst,
    input  wire [2:0]   core_brst,
    input  wire         link_clk,
    input  wire [2:0]   link_rst,
    input  wire [2:0]   link_brst,
    input  wire         up_clk,
    input  wire [2:0]   up_rst,
    input  wire [2:0]   up_brst,
    input  wire         ul_d_pad,

    output wire         dl_clk_pad,
    output wire [1:0]   dl_d_pad,

    input  wire [2:0]   ring_valid,
    output wire [2:0]   ring_credit,
    input  wire [60:0]  ring_data,
    input  wire         ring_up,

    output reg  [102:0] cfg_a,
    output reg  [102:0] cfg_b,
    output reg          cfg_pending_a,
    output reg          cfg_pending_b,
    input  wire         cfg_take_a,
    input  wire         cfg_take_b,
    input  wire [19:0]  cfg_take_time_a,
    input  wire [19:0]  cfg_take_time_b,
    input  wire         commit_done_a,
    input  wire         commit_done_b,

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

    input  wire [8:0]   err_valid,
    input  wire [71:0]  err_ram,
    input  wire [143:0] err_addr,
    input  wire [17:0]  err_type,
    output wire [1:0]   err_ready,
    output wire         err_high
);
    // ------------------------------------------------------------------------
    // Reset controller
    // ------------------------------------------------------------------------
    wire [2:0] reset_req, reset_ack;
    wire [5:0] reset_mask;

    host_reset u_reset (
        .osc_clk(osc_clk), .board_rst(board_rst), .pll_locked(pll_locked),
        .up_req(reset_req), .up_mask(reset_mask), .up_ack(reset_ack),
        .req_rx_a(req_rx_a), .req_rx_b(req_rx_b), .req_core(req_core), .req_hram(req_hram),
        .req_link(req_link), .req_up(req_up), .req_board(req_board)
    );

    // ------------------------------------------------------------------------
    // Uplink and command crossing
    // ------------------------------------------------------------------------
    wire        up_cmd_valid, up_cmd_ready;
    wire [57:0] up_cmd_data;
    wire [31:0] up_bad_up, up_bad;

    host_uplink u_uplink (
        .up_clk(up_clk), .up_rst(up_rst), .ul_d(ul_d_pad),
        .cmd_valid(up_cmd_valid), .cmd_ready(up_cmd_ready), .cmd_data(up_cmd_data),
        .reset_req(reset_req), .reset_mask(reset_mask), .reset_ack(reset_ack),
        .bad_frames(up_bad_up)
    );

    wire        cmd_valid, cmd_ready;
    wire [57:0] cmd_data;
    wire        cmd_corrected, cmd_uncorrectable;
    wire [3:0]  cmd_read_addr;
    wire [4:0]  cmd_level;
    wire        cmd_w_up, cmd_r_up;

    // The write side is on the board reset, so the words the uplink has
    // accepted survive an up reset and the core still executes them.
    afifo #(.W(58), .AW(4)) u_cmd_fifo (
        .wclk(up_clk), .wrst(up_brst), .w_valid(up_cmd_valid), .w_ready(up_cmd_ready), .w_data(up_cmd_data),
        .w_level(cmd_level), .w_up(cmd_w_up),
        .rclk(core_clk), .rrst(core_rst), .r_valid(cmd_valid), .r_ready(cmd_ready), .r_data(cmd_data),
        .r_corrected(cmd_corrected), .r_uncorrectable(cmd_uncorrectable), .r_addr(cmd_read_addr),
        .r_up(cmd_r_up)
    );

    host_xfer #(.W(32)) u_up_bad_xfer (
        .src_clk(up_clk), .src_rst(up_rst), .src_data(up_bad_up),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_data(up_bad)
    );

    // ------------------------------------------------------------------------
    // Core: register file and telemetry
    // ------------------------------------------------------------------------
    wire        wr_en, seq_en, rd_hit;
    wire [15:0] wr_addr, rd_addr, telem_period;
    wire [31:0] wr_data, rd_data, err_lost, loss_value;
    wire [7:0]  seq;
    wire [4:0]  err_lost_add;
    wire [31:0] link_frames, link_events_a, link_events_b;
    wire        link_quiet;
    wire [1:0]  count_err;
    wire [4:0]  count_err_slot;
    wire [1:0]  rd_err;
    wire [4:0]  rd_err_slot;

    wire [102:0] regs_cfg_a, regs_cfg_b;
    wire         regs_pending_a, regs_pending_b;

    host_regs u_regs (
        .clk(core_clk), .rst(core_rst), .brst(core_brst),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_addr(rd_addr), .rd_data(rd_data), .rd_hit(rd_hit), .rd_err(rd_err), .rd_err_slot(rd_err_slot),
        .seq_en(seq_en), .seq(seq),
        .cfg_a(regs_cfg_a), .cfg_b(regs_cfg_b), .cfg_pending_a(regs_pending_a), .cfg_pending_b(regs_pending_b),
        .cfg_take_a(cfg_take_a), .cfg_take_b(cfg_take_b),
        .cfg_take_time_a(cfg_take_time_a), .cfg_take_time_b(cfg_take_time_b),
        .commit_done_a(commit_done_a), .commit_done_b(commit_done_b),
        .telem_period(telem_period),
        .cnt_accepted(cnt_accepted), .cnt_drop_filter(cnt_drop_filter), .cnt_drop_flicker(cnt_drop_flicker),
        .cnt_drop_budget(cnt_drop_budget), .cnt_drop_resync(cnt_drop_resync), .cnt_bad_word(cnt_bad_word),
        .cnt_lost(cnt_lost), .cnt_coded(cnt_coded), .cnt_packets(cnt_packets), .joined(joined),
        .cnt_drop_token_add(cnt_drop_token_add),
        .cnt_drop_full_add(cnt_drop_full_add), .cnt_drop_reset_add(cnt_drop_reset_add),
        .rx_drop_reset_count(rx_drop_reset_count),
        .err_valid(err_valid), .err_type(err_type),
        .st_level(st_level), .st_sec(st_sec), .st_ded(st_ded),
        .st_lost_a(st_lost_a), .st_lost_b(st_lost_b), .st_pushed_a(st_pushed_a), .st_pushed_b(st_pushed_b),
        .st_trained(st_trained), .st_full(st_full), .st_train_failed(st_train_failed), .st_link_quiet(st_link_quiet),
        .link_frames(link_frames), .link_events_a(link_events_a), .link_events_b(link_events_b),
        .link_quiet(link_quiet),
        .up_bad(up_bad), .err_lost_add(err_lost_add), .err_lost(err_lost),
        .count_err(count_err), .count_err_slot(count_err_slot), .loss_value(loss_value)
    );

    wire        link_err_valid, link_err_ready;
    wire [7:0]  link_err_ram;
    wire [15:0] link_err_addr;
    wire [1:0]  link_err_type;

    wire        tel_in_valid, tel_in_ready;
    wire [60:0] tel_in_data;
    wire [9:0]  tel_level;

    host_telem u_telem (
        .clk(core_clk), .rst(core_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_addr(rd_addr), .rd_data(rd_data), .rd_hit(rd_hit), .rd_err(rd_err), .rd_err_slot(rd_err_slot),
        .seq_en(seq_en), .seq(seq), .telem_period(telem_period),
        .err_lost(err_lost), .err_lost_add(err_lost_add), .loss_value(loss_value),
        .err_valid(err_valid), .err_ram(err_ram), .err_addr(err_addr), .err_type(err_type),
        .err_ready(err_ready), .err_high(err_high),
        .cmd_corrected(cmd_corrected), .cmd_uncorrectable(cmd_uncorrectable), .cmd_addr_read(cmd_read_addr),
        .count_err(count_err), .count_err_slot(count_err_slot),
        .link_err_valid(link_err_valid), .link_err_ready(link_err_ready), .link_err_ram(link_err_ram),
        .link_err_addr(link_err_addr), .link_err_type(link_err_type),
        .pkt_valid(tel_in_valid), .pkt_ready(tel_in_ready), .pkt_level(tel_level), .pkt_data(tel_in_data)
    );

    // ------------------------------------------------------------------------
    // Telemetry crossing
    // ------------------------------------------------------------------------
    wire        tel_valid, tel_ready, tel_up;
    wire [60:0] tel_data;
    wire        tel_corrected, tel_uncorrectable;
    wire [8:0]  tel_read_addr;
    wire        tel_w_up;

    afifo #(.W(61), .AW(9)) u_tel_fifo (
        .wclk(core_clk), .wrst(core_rst), .w_valid(tel_in_valid), .w_ready(tel_in_ready), .w_data(tel_in_data),
        .w_level(tel_level), .w_up(tel_w_up),
        .rclk(link_clk), .rrst(link_rst), .r_valid(tel_valid), .r_ready(tel_ready), .r_data(tel_data),
        .r_corrected(tel_corrected), .r_uncorrectable(tel_uncorrectable), .r_addr(tel_read_addr),
        .r_up(tel_up)
    );

    // configuration towards the head chains
    always @(posedge core_clk) begin
        cfg_a         <= regs_cfg_a;
        cfg_b         <= regs_cfg_b;
        cfg_pending_a <= regs_pending_a;
        cfg_pending_b <= regs_pending_b;
    end

    // ------------------------------------------------------------------------
    // Link: framer and counter crossing
    // ------------------------------------------------------------------------
    wire [31:0] frames_link, events_a_link, events_b_link;
    wire        quiet_link;
    wire        buffer_corrected, buffer_uncorrectable;
    wire [9:0]  buffer_addr;

    // Ring stream, registered at both ends with credits. Words that left the
    // link FIFO before its reset are still framed, so the framer sees the
    // ring as up while any of them waits here.
    wire        packet_valid, packet_ready;
    wire [60:0] packet_data;
    xing_recv #(.W(61), .DEPTH(6)) u_ring_recv (
        .clk        (link_clk),
        .rst        (link_rst),
        .link_valid (ring_valid),
        .link_data  (ring_data),
        .link_credit(ring_credit),
        .out_valid  (packet_valid),
        .out_ready  (packet_ready),
        .out_data   (packet_data)
    );
    wire packet_up = ring_up || packet_valid;

    host_framer u_framer (
        .clk(link_clk), .rst(link_rst), .brst(link_brst),
        .ring_valid(packet_valid), .ring_ready(packet_ready), .ring_data(packet_data), .ring_up(packet_up),
        .tel_valid(tel_valid), .tel_ready(tel_ready), .tel_data(tel_data), .tel_up(tel_up),
        .dl_clk_pad(dl_clk_pad), .dl_d_pad(dl_d_pad),
        .frames(frames_link), .events_a(events_a_link), .events_b(events_b_link), .quiet(quiet_link),
        .buffer_corrected(buffer_corrected), .buffer_uncorrectable(buffer_uncorrectable),
        .buffer_addr(buffer_addr)
    );

    host_xfer #(.W(97)) u_link_xfer (
        .src_clk(link_clk), .src_rst(link_brst), .src_data({quiet_link, events_b_link, events_a_link, frames_link}),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_data({link_quiet, link_events_b, link_events_a, link_frames})
    );

    // ------------------------------------------------------------------------
    // Link RAM errors toward the core
    // ------------------------------------------------------------------------
    reg        tel_err_valid, buffer_err_valid;
    reg [1:0]  tel_err_type, buffer_err_type;
    reg [8:0]  tel_err_addr;
    reg [9:0]  buffer_err_addr;
    always @(posedge link_clk) begin
        tel_err_valid    <= tel_corrected || tel_uncorrectable;
        tel_err_type     <= tel_uncorrectable ? 2'd2 : 2'd1;
        tel_err_addr     <= tel_read_addr;
        buffer_err_valid <= buffer_corrected || buffer_uncorrectable;
        buffer_err_type  <= buffer_uncorrectable ? 2'd2 : 2'd1;
        buffer_err_addr  <= buffer_addr;
    end

    wire        tel_q_valid, buffer_q_valid, buffer_q_ready;
    wire [7:0]  tel_q_ram, buffer_q_ram;
    wire [15:0] tel_q_addr, buffer_q_addr;
    wire [1:0]  tel_q_type, buffer_q_type;

    err_cross #(.ID(8'd149)) u_tel_reports (
        .src_clk(link_clk), .src_rst(link_rst),
        .in_valid(tel_err_valid), .in_ram(8'd144), .in_addr({7'd0, tel_err_addr}), .in_type(tel_err_type),
        .dst_clk(core_clk), .dst_rst(core_rst),
        .out_valid(tel_q_valid), .out_ready(link_err_ready), .out_ram(tel_q_ram), .out_addr(tel_q_addr),
        .out_type(tel_q_type)
    );

    err_cross #(.ID(8'd150)) u_buffer_reports (
        .src_clk(link_clk), .src_rst(link_rst),
        .in_valid(buffer_err_valid), .in_ram(8'd145), .in_addr({6'd0, buffer_err_addr}), .in_type(buffer_err_type),
        .dst_clk(core_clk), .dst_rst(core_rst),
        .out_valid(buffer_q_valid), .out_ready(buffer_q_ready), .out_ram(buffer_q_ram), .out_addr(buffer_q_addr),
        .out_type(buffer_q_type)
    );

    // telemetry FIFO reports first
    assign buffer_q_ready = link_err_ready && !tel_q_valid;
    assign link_err_valid = tel_q_valid || buffer_q_valid;
    assign link_err_ram   = tel_q_valid ? tel_q_ram  : buffer_q_ram;
    assign link_err_addr  = tel_q_valid ? tel_q_addr : buffer_q_addr;
    assign link_err_type  = tel_q_valid ? tel_q_type : buffer_q_type;

    wire unused = &{1'b0, cmd_level, cmd_w_up, cmd_r_up, tel_w_up};
endmodule
