// ============================================================================
// ring.v
// HyperRAM burst ring between coders and link
// ============================================================================

// Device figures are assumed: initial latency 6 clocks with fixed double
// latency (the power-up configuration), 150 us from reset to first access, and
// 64 PLL phase steps per 10 ns period (VCO 800 MHz, steps of 1/8 VCO period).
module ring #(
    parameter RING_UNITS  = 466033,
    parameter LATENCY     = 6,
    parameter INIT_CYCLES = 15000,
    parameter STEPS       = 64
) (
    input  wire         hram_clk,
    input  wire         hram_clk90,
    input  wire         cap_clk,
    input  wire [2:0]   hram_rst,
    input  wire [2:0]   hram_brst,
    output wire [1:0]   pll_phasesel,
    output wire         pll_phasedir,
    output reg          pll_phasestep,
    output wire         pll_phaseloadreg,

    input  wire         pkt_a_valid,
    output wire         pkt_a_ready,
    input  wire [60:0]  pkt_a_data,
    input  wire         pkt_a_up,
    input  wire         pkt_b_valid,
    output wire         pkt_b_ready,
    input  wire [60:0]  pkt_b_data,
    input  wire         pkt_b_up,

    input  wire         link_clk,
    input  wire [2:0]   link_rst,
    output wire [2:0]   link_valid,
    input  wire [2:0]   link_credit,
    output wire [60:0]  link_data,
    output reg          link_up,

    output wire         hr_ck,
    output wire         hr_ck_n,
    output wire         hr_cs_n,
    output wire         hr_rst_n,
    inout  wire [7:0]   hr_dq,
    inout  wire         hr_rwds,

    input  wire         core_clk,
    input  wire [2:0]   core_rst,
    output wire [31:0]  st_level,
    output wire [31:0]  st_sec,
    output wire [31:0]  st_ded,
    output wire [31:0]  st_lost_a,
    output wire [31:0]  st_lost_b,
    output wire [31:0]  st_pushed_a,
    output wire [31:0]  st_pushed_b,
    output wire         st_trained,
    output wire         st_full,
    output wire         st_train_failed,
    output wire         st_link_quiet,
    output wire         err_valid,
    output wire [7:0]   err_ram,
    output wire [15:0]  err_addr,
    output wire [1:0]   err_type
);
    // ------------------------------------------------------------------------
    // Intake and staging
    // ------------------------------------------------------------------------
    wire        stage_we;
    wire [5:0]  stage_waddr, stage_raddr;
    wire [71:0] stage_wdata;
    reg  [71:0] stage_rdata;
    wire        slot_ready, slot_index, slot_head, slot_release;
    wire [4:0]  slot_units;
    wire [7:0]  slot_words;
    wire [15:0] slot_events;
    wire        accept_valid, accept_head, discard_valid, discard_head;
    wire [15:0] accept_events, discard_events;
    wire        trained, train_failed, full;

    ring_input u_input (
        .clk           (hram_clk),
        .rst           (hram_rst),
        .open          (trained),
        .a_valid       (pkt_a_valid),
        .a_ready       (pkt_a_ready),
        .a_data        (pkt_a_data),
        .a_up          (pkt_a_up),
        .b_valid       (pkt_b_valid),
        .b_ready       (pkt_b_ready),
        .b_data        (pkt_b_data),
        .b_up          (pkt_b_up),
        .stage_we      (stage_we),
        .stage_waddr   (stage_waddr),
        .stage_wdata   (stage_wdata),
        .slot_ready    (slot_ready),
        .slot_index    (slot_index),
        .slot_units    (slot_units),
        .slot_words    (slot_words),
        .slot_head     (slot_head),
        .slot_events   (slot_events),
        .slot_release  (slot_release),
        .accept_valid  (accept_valid),
        .accept_head   (accept_head),
        .accept_events (accept_events),
        .discard_valid (discard_valid),
        .discard_head  (discard_head),
        .discard_events(discard_events)
    );

    // Staging halves are stored already encoded, so an upset here is
    // corrected on the way back from the HyperRAM and counted there.
    (* ram_style = "block" *) reg [71:0] stage_mem [0:63];
    always @(posedge hram_clk) begin
        if (stage_we)
            stage_mem[stage_waddr] <= stage_wdata;
        stage_rdata <= stage_mem[stage_raddr];
    end

    // ------------------------------------------------------------------------
    // Burst control
    // ------------------------------------------------------------------------
    wire        phy_rst_n, phy_cs_n, phy_ck_run, phy_dq_oe, phy_rwds_oe;
    wire [15:0] phy_dq;
    wire [2:0]  cap_window;
    wire        cap_valid;
    wire [7:0]  cap_words;
    wire [15:0] cap_word;
    wire        rd_start, rd_word_valid, rd_word_bad, rd_busy;
    wire [18:0] rd_start_unit;
    wire [15:0] rd_word;
    wire        rd_commit, rd_flush, push_head;
    wire [4:0]  rd_commit_units;
    wire [19:0] rd_commit_less;
    wire [15:0] push_events;
    wire        wcommit_valid, wcommit_head;
    wire [15:0] wcommit_events;
    wire [18:0] level;
    wire        fifo_w_valid, fifo_w_up;
    wire [60:0] fifo_w_data;
    wire [9:0]  fifo_w_level, link_level;
    wire        ctrl_phasestep;

    // the step pulse leaves a flip-flop for the PLL
    always @(posedge hram_clk)
        pll_phasestep <= ctrl_phasestep;

    ring_ctrl #(
        .RING_UNITS (RING_UNITS),
        .LATENCY    (LATENCY),
        .INIT_CYCLES(INIT_CYCLES),
        .STEPS      (STEPS)
    ) u_ctrl (
        .clk             (hram_clk),
        .rst             (hram_rst),
        .phy_rst_n       (phy_rst_n),
        .phy_cs_n        (phy_cs_n),
        .phy_ck_run      (phy_ck_run),
        .phy_dq_oe       (phy_dq_oe),
        .phy_dq          (phy_dq),
        .phy_rwds_oe     (phy_rwds_oe),
        .cap_window      (cap_window),
        .cap_words       (cap_words),
        .cap_valid       (cap_valid),
        .cap_word        (cap_word),
        .pll_phasesel    (pll_phasesel),
        .pll_phasedir    (pll_phasedir),
        .pll_phasestep   (ctrl_phasestep),
        .pll_phaseloadreg(pll_phaseloadreg),
        .slot_ready      (slot_ready),
        .slot_index      (slot_index),
        .slot_units      (slot_units),
        .slot_words      (slot_words),
        .slot_head       (slot_head),
        .slot_events     (slot_events),
        .slot_release    (slot_release),
        .stage_raddr     (stage_raddr),
        .stage_rdata     (stage_rdata),
        .rd_start        (rd_start),
        .rd_start_unit   (rd_start_unit),
        .rd_word_valid   (rd_word_valid),
        .rd_word         (rd_word),
        .rd_word_bad     (rd_word_bad),
        .rd_busy         (rd_busy),
        .rd_commit       (rd_commit),
        .rd_commit_units (rd_commit_units),
        .rd_commit_less  (rd_commit_less),
        .rd_flush        (rd_flush),
        .link_up         (fifo_w_up),
        .link_level      (link_level),
        .wcommit_valid   (wcommit_valid),
        .wcommit_head    (wcommit_head),
        .wcommit_events  (wcommit_events),
        .trained         (trained),
        .train_failed    (train_failed),
        .level           (level),
        .full            (full)
    );

    // The link FIFO's level comes from a pointer difference, so it is
    // registered before its compares. Both limits leave room for the words
    // written in the cycles it lags.
    tmr_reg #(.W(10)) u_link_level (.clk(hram_clk), .rst(hram_rst), .en(1'b1), .d(fifo_w_level), .q(link_level));

    // ------------------------------------------------------------------------
    // Pins and read capture
    // ------------------------------------------------------------------------
    wire [7:0] dq_rise, dq_fall;
    wire       rwds_rise, rwds_fall;

    ring_phy u_phy (
        .hram_clk  (hram_clk),
        .hram_clk90(hram_clk90),
        .cap_clk   (cap_clk),
        .rst_n     (phy_rst_n),
        .cs_n      (phy_cs_n),
        .ck_run    (phy_ck_run),
        .dq_oe     (phy_dq_oe),
        .dq        (phy_dq),
        .rwds_oe   (phy_rwds_oe),
        .dq_rise   (dq_rise),
        .dq_fall   (dq_fall),
        .rwds_rise (rwds_rise),
        .rwds_fall (rwds_fall),
        .hr_ck     (hr_ck),
        .hr_ck_n   (hr_ck_n),
        .hr_cs_n   (hr_cs_n),
        .hr_rst_n  (hr_rst_n),
        .hr_dq     (hr_dq),
        .hr_rwds   (hr_rwds)
    );

    wire       cap_corrected, cap_uncorrectable;
    wire [3:0] cap_err_addr;

    ring_capture u_capture (
        .cap_clk   (cap_clk),
        .hram_clk  (hram_clk),
        .hram_rst  (hram_rst),
        .window    (cap_window),
        .words     (cap_words),
        .dq_rise   (dq_rise),
        .dq_fall   (dq_fall),
        .rwds_rise (rwds_rise),
        .rwds_fall (rwds_fall),
        .word_valid(cap_valid),
        .word      (cap_word),
        .err_corrected    (cap_corrected),
        .err_uncorrectable(cap_uncorrectable),
        .err_addr         (cap_err_addr)
    );

    // ------------------------------------------------------------------------
    // Read path to link
    // ------------------------------------------------------------------------
    wire        hram_err_valid;
    wire [1:0]  hram_err_type;
    wire [15:0] hram_err_addr;

    ring_read #(.RING_UNITS(RING_UNITS)) u_read (
        .clk         (hram_clk),
        .rst         (hram_rst),
        .start       (rd_start),
        .start_unit  (rd_start_unit),
        .word_valid  (rd_word_valid),
        .word        (rd_word),
        .word_bad    (rd_word_bad),
        .busy        (rd_busy),
        .link_up     (fifo_w_up),
        .link_level  (link_level),
        .link_valid  (fifo_w_valid),
        .link_data   (fifo_w_data),
        .commit      (rd_commit),
        .commit_units(rd_commit_units),
        .commit_less (rd_commit_less),
        .push_head   (push_head),
        .push_events (push_events),
        .flush       (rd_flush),
        .err_valid   (hram_err_valid),
        .err_type    (hram_err_type),
        .err_addr    (hram_err_addr)
    );

    wire        link_corrected, link_uncorrectable;
    wire        lfifo_valid, lfifo_ready, lfifo_up;
    wire [60:0] lfifo_data;
    wire [8:0]  link_addr;

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.W(61), .AW(9)) u_link_fifo (
        .wclk           (hram_clk),
        .wrst           (hram_rst),
        .w_valid        (fifo_w_valid),
        .w_ready        (),
        .w_data         (fifo_w_data),
        .w_level        (fifo_w_level),
        .w_up           (fifo_w_up),
        .rclk           (link_clk),
        .rrst           (link_rst),
        .r_valid        (lfifo_valid),
        .r_ready        (lfifo_ready),
        .r_data         (lfifo_data),
        .r_corrected    (link_corrected),
        .r_uncorrectable(link_uncorrectable),
        .r_addr         (link_addr),
        .r_up           (lfifo_up)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The host's framer sits beside bank 2, so the stream crosses to it
    // registered at both ends with credits.
    xing_send #(.W(61), .CREDITS(6)) u_link_send (
        .clk        (link_clk),
        .rst        (link_rst),
        .in_valid   (lfifo_valid),
        .in_ready   (lfifo_ready),
        .in_data    (lfifo_data),
        .link_valid (link_valid),
        .link_data  (link_data),
        .link_credit(link_credit)
    );

    always @(posedge link_clk)
        link_up <= lfifo_up;

    // ------------------------------------------------------------------------
    // Error reports
    // ------------------------------------------------------------------------
    // Each source has its own queue into the core, so reports of one RAM
    // never wait behind another's handshake.

    // link FIFO report, registered as its queue takes it
    reg        link_err_valid, link_err_ded;
    reg  [8:0] link_err_addr;
    always @(posedge link_clk) begin
        link_err_valid <= link_corrected || link_uncorrectable;
        link_err_ded   <= link_uncorrectable;
        link_err_addr  <= link_addr;
    end

    wire        q_valid [0:2];
    wire        q_ready [0:2];
    wire [7:0]  q_ram   [0:2];
    wire [15:0] q_addr  [0:2];
    wire [1:0]  q_type  [0:2];

    err_cross #(.ID(8'd130)) u_hram_reports (
        .src_clk(hram_clk), .src_rst(hram_rst),
        .in_valid(hram_err_valid), .in_ram(8'd136), .in_addr(hram_err_addr), .in_type(hram_err_type),
        .dst_clk(core_clk), .dst_rst(core_rst),
        .out_valid(q_valid[0]), .out_ready(q_ready[0]), .out_ram(q_ram[0]), .out_addr(q_addr[0]), .out_type(q_type[0])
    );

    // The capture reports are registered beside their queue, because the
    // capture FIFO sits by the pins. The queue crosses to the core, so the
    // extra cycle only shifts a report against the core clock.
    reg       cap_report_valid, cap_report_ded;
    reg [3:0] cap_report_addr;
    always @(posedge hram_clk) begin
        cap_report_valid <= cap_corrected || cap_uncorrectable;
        cap_report_ded   <= cap_uncorrectable;
        cap_report_addr  <= cap_err_addr;
    end

    err_cross #(.ID(8'd131)) u_cap_reports (
        .src_clk(hram_clk), .src_rst(hram_rst),
        .in_valid(cap_report_valid), .in_ram(8'd129), .in_addr({12'd0, cap_report_addr}),
        .in_type(cap_report_ded ? 2'd2 : 2'd1),
        .dst_clk(core_clk), .dst_rst(core_rst),
        .out_valid(q_valid[1]), .out_ready(q_ready[1]), .out_ram(q_ram[1]), .out_addr(q_addr[1]), .out_type(q_type[1])
    );

    err_cross #(.ID(8'd132)) u_link_reports (
        .src_clk(link_clk), .src_rst(link_rst),
        .in_valid(link_err_valid), .in_ram(8'd128), .in_addr({7'd0, link_err_addr}),
        .in_type(link_err_ded ? 2'd2 : 2'd1),
        .dst_clk(core_clk), .dst_rst(core_rst),
        .out_valid(q_valid[2]), .out_ready(q_ready[2]), .out_ram(q_ram[2]), .out_addr(q_addr[2]), .out_type(q_type[2])
    );

    // one report a cycle, HyperRAM first
    wire [1:0] select = q_valid[0] ? 2'd0 : q_valid[1] ? 2'd1 : 2'd2;
    wire       any    = q_valid[0] || q_valid[1] || q_valid[2];
    assign q_ready[0] = 1'b1;
    assign q_ready[1] = !q_valid[0];
    assign q_ready[2] = !q_valid[0] && !q_valid[1];

    wire core_reset;
    tmr_vote3 u_core_reset (.in(core_rst), .out(core_reset));

    reg        report_valid;
    reg [7:0]  report_ram;
    reg [15:0] report_addr;
    reg [1:0]  report_type;
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            report_valid <= 1'b0;
            report_ram   <= 8'd0;
            report_addr  <= 16'd0;
            report_type  <= 2'd0;
        end else begin
            report_valid <= any;
            report_ram   <= q_ram[select];
            report_addr  <= q_addr[select];
            report_type  <= q_type[select];
        end

    assign err_valid = report_valid;
    assign err_ram   = report_ram;
    assign err_addr  = report_addr;
    assign err_type  = report_type;

    // The hram sources are counted where they are found. Link FIFO reports
    // are counted in the core as they leave their queue.
    wire [1:0] sec_add = {1'b0, hram_err_valid && hram_err_type == 2'd1} + {1'b0, cap_corrected};
    wire [1:0] ded_add = {1'b0, hram_err_valid && hram_err_type == 2'd2} + {1'b0, cap_uncorrectable};
    wire       link_taken = q_valid[2] && q_ready[2];
    wire       link_sec   = link_taken && !q_type[2][1];
    wire       link_ded   = link_taken && q_type[2][1];

    // ------------------------------------------------------------------------
    // Counters and status
    // ------------------------------------------------------------------------
    ring_count u_count (
        .clk           (hram_clk),
        .rst           (hram_rst),
        .brst          (hram_brst),
        .accept_valid  (accept_valid),
        .accept_head   (accept_head),
        .accept_events (accept_events),
        .discard_valid (discard_valid),
        .discard_head  (discard_head),
        .discard_events(discard_events),
        .commit_valid  (wcommit_valid),
        .commit_head   (wcommit_head),
        .commit_events (wcommit_events),
        .push_valid    (rd_commit),
        .push_head     (push_head),
        .push_events   (push_events),
        .flush         (rd_flush),
        .sec_add       (sec_add),
        .ded_add       (ded_add),
        .link_sec      (link_sec),
        .link_ded      (link_ded),
        .level         (level),
        .trained       (trained),
        .full          (full),
        .train_failed  (train_failed),
        .link_down     (!fifo_w_up),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .st_level      (st_level),
        .st_sec        (st_sec),
        .st_ded        (st_ded),
        .st_lost_a     (st_lost_a),
        .st_lost_b     (st_lost_b),
        .st_pushed_a   (st_pushed_a),
        .st_pushed_b   (st_pushed_b),
        .st_trained    (st_trained),
        .st_full       (st_full),
        .st_train_failed(st_train_failed),
        .st_link_quiet (st_link_quiet)
    );
endmodule
