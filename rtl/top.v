// ============================================================================
// top.v
// Two-head event camera image, LFE5U-85F-8BG756C
// ============================================================================

module top (
    input  wire       osc_clk,
    input  wire       reset_n,

    input  wire       ha_clk,
    input  wire [3:0] ha_d,
    input  wire       hb_clk,
    input  wire [3:0] hb_d,

    output wire       dl_clk,
    output wire [1:0] dl_d,
    input  wire       ul_clk,
    input  wire       ul_d,

    output wire       hr_ck,
    output wire       hr_ck_n,
    output wire       hr_cs_n,
    output wire       hr_rst_n,
    inout  wire [7:0] hr_dq,
    inout  wire       hr_rwds
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    wire core_clk, core_locked;
    wire hram_clk, hram_clk90, link_clk, cap_clk, hram_locked;
    wire [1:0] pll_phasesel;
    wire pll_phasedir, pll_phasestep, pll_phaseloadreg;

    /* verilator lint_off PINCONNECTEMPTY */
    // 25 MHz x 18 / 5 = 90 MHz, VCO 540 MHz
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
    EHXPLLL #(
        .CLKI_DIV       (5),
        .CLKFB_DIV      (18),
        .CLKOP_DIV      (6),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_CPHASE   (2),
        .CLKOP_FPHASE   (0),
        .FEEDBK_PATH    ("CLKOP"),
        .OUTDIVIDER_MUXA("DIVA"),
        .DPHASE_SOURCE  ("DISABLED"),
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED")
    ) u_pll_core (
        .CLKI        (osc_clk),
        .CLKFB       (core_clk),
        .CLKOP       (core_clk),
        .RST         (1'b0),
        .STDBY       (1'b0),
        .PHASESEL0   (1'b0),
        .PHASESEL1   (1'b0),
        .PHASEDIR    (1'b0),
        .PHASESTEP   (1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOS       (),
        .CLKOS2      (),
        .CLKOS3      (),
        .CLKINTFB    (),
        .REFCLK      (),
        .INTLOCK     (),
        .LOCK        (core_locked)
    );

    // 25 MHz x 4 = 100 MHz, VCO 600 MHz. CLKOS leads the HyperRAM clock pins
    // by 90 degrees, CLKOS3 is the read capture clock stepped by training.
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
       FREQUENCY_PIN_CLKOS2 = "100", FREQUENCY_PIN_CLKOS3 = "100" *)
    EHXPLLL #(
        .CLKI_DIV       (1),
        .CLKFB_DIV      (4),
        .CLKOP_DIV      (6),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_CPHASE   (2),
        .CLKOP_FPHASE   (0),
        .CLKOS_DIV      (6),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_CPHASE   (3),
        .CLKOS_FPHASE   (4),
        .CLKOS2_DIV     (6),
        .CLKOS2_ENABLE  ("ENABLED"),
        .CLKOS2_CPHASE  (2),
        .CLKOS2_FPHASE  (0),
        .CLKOS3_DIV     (6),
        .CLKOS3_ENABLE  ("ENABLED"),
        .CLKOS3_CPHASE  (2),
        .CLKOS3_FPHASE  (0),
        .FEEDBK_PATH    ("CLKOP"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .DPHASE_SOURCE  ("ENABLED"),
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED")
    ) u_pll_hram (
        .CLKI        (osc_clk),
        .CLKFB       (hram_clk),
        .CLKOP       (hram_clk),
        .CLKOS       (hram_clk90),
        .CLKOS2      (link_clk),
        .CLKOS3      (cap_clk),
        .RST         (1'b0),
        .STDBY       (1'b0),
        .PHASESEL0   (pll_phasesel[0]),
        .PHASESEL1   (pll_phasesel[1]),
        .PHASEDIR    (pll_phasedir),
        .PHASESTEP   (pll_phasestep),
        .PHASELOADREG(pll_phaseloadreg),
        .PLLWAKESYNC (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKINTFB    (),
        .REFCLK      (),
        .INTLOCK     (),
        .LOCK        (hram_locked)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    wire up_clk = ul_clk;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire       board_rst = ~reset_n;
    wire [2:0] req_rx_a, req_rx_b, req_core, req_hram, req_link, req_up, req_board;

    wire [2:0] core_rst, core_brst, hram_rst, hram_brst, link_rst, link_brst, up_rst, up_brst;
    rst_sync3 u_core_rst  (.clk(core_clk), .arst(req_core),  .rst(core_rst));
    rst_sync3 u_core_brst (.clk(core_clk), .arst(req_board), .rst(core_brst));
    rst_sync3 u_hram_rst  (.clk(hram_clk), .arst(req_hram),  .rst(hram_rst));
    rst_sync3 u_hram_brst (.clk(hram_clk), .arst(req_board), .rst(hram_brst));
    rst_sync3 u_link_rst  (.clk(link_clk), .arst(req_link),  .rst(link_rst));
    rst_sync3 u_link_brst (.clk(link_clk), .arst(req_board), .rst(link_brst));
    rst_sync3 u_up_rst    (.clk(up_clk),   .arst(req_up),    .rst(up_rst));
    rst_sync3 u_up_brst   (.clk(up_clk),   .arst(req_board), .rst(up_brst));

    // ------------------------------------------------------------------------
    // Per-head chains
    // ------------------------------------------------------------------------
    wire [102:0] cfg          [0:1];
    wire [1:0]   cfg_pending, cfg_take, hq_commit_done;
    wire [19:0]  cfg_take_time [0:1];
    wire [102:0] head_cfg     [0:1];
    wire [1:0]   head_pending;
    wire [19:0]  head_take_time [0:1];

    wire [1:0]  cnt_accepted, cnt_drop_filter, cnt_drop_flicker, cnt_drop_budget, cnt_drop_resync;
    wire [1:0]  cnt_bad_word, cnt_lost, cnt_coded, cnt_packets, joined;
    wire [5:0]  cnt_drop_token_add;
    wire [15:0] cnt_drop_full_add  [0:1];
    wire [15:0] cnt_drop_reset_add [0:1];
    wire [31:0] rx_drop_reset_count [0:1];

    wire [8:0]  err_valid;
    wire [7:0]  err_ram  [0:8];
    wire [15:0] err_addr [0:8];
    wire [1:0]  err_type [0:8];
    wire [1:0]  host_err_ready, filt_err_ready;
    wire        host_err_high, filt_err_high;

    wire [1:0]  pkt_valid, pkt_ready, pkt_up;
    wire [60:0] pkt_data [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_head
            // each unit's own reset stage
            wire [2:0] rx_core_rst, rx_core_brst, filt_rst, flick_rst, rate_rst;
            wire [2:0] coder_rst, coder_brst, intake_rst, intake_brst, intake_hram_rst, pipe_rst;
            rst_stage3 u_rx_core_rst    (.clk(core_clk), .arst(core_rst),  .rst(rx_core_rst));
            rst_stage3 u_rx_core_brst   (.clk(core_clk), .arst(core_brst), .rst(rx_core_brst));
            rst_stage3 u_filt_rst       (.clk(core_clk), .arst(core_rst),  .rst(filt_rst));
            rst_stage3 u_flick_rst      (.clk(core_clk), .arst(core_rst),  .rst(flick_rst));
            rst_stage3 u_rate_rst       (.clk(core_clk), .arst(core_rst),  .rst(rate_rst));
            rst_stage3 u_coder_rst      (.clk(core_clk), .arst(core_rst),  .rst(coder_rst));
            rst_stage3 u_coder_brst     (.clk(core_clk), .arst(core_brst), .rst(coder_brst));
            rst_stage3 u_intake_rst     (.clk(core_clk), .arst(core_rst),  .rst(intake_rst));
            rst_stage3 u_intake_brst    (.clk(core_clk), .arst(core_brst), .rst(intake_brst));
            rst_stage3 u_intake_hram_rst(.clk(hram_clk), .arst(hram_rst),  .rst(intake_hram_rst));
            rst_stage3 u_pipe_rst       (.clk(core_clk), .arst(core_rst),  .rst(pipe_rst));

            wire [2:0]  rx_valid, rx_credit;
            wire        rx_pol;
            wire [5:0]  rx_kind;
            wire [19:0] rx_time;
            wire [8:0]  rx_x;
            wire [7:0]  rx_y;
            wire [1:0]  rx_check;

            wire [2:0]  ft_valid, head_take_copies;
            wire        ft_pol;
            wire [5:0]  ft_kind;
            wire [19:0] ft_time;
            wire [8:0]  ft_x;
            wire [7:0]  ft_y;
            wire [1:0]  ft_check;
            wire [3:0]  ft_fresh;

            wire [2:0]  fl_valid;
            wire        fl_pol;
            wire [5:0]  fl_kind;
            wire [19:0] fl_time;
            wire [8:0]  fl_x;
            wire [7:0]  fl_y;
            wire [1:0]  fl_check;

            wire [2:0]  rt_valid, commit_done_copies;
            wire        rt_pol;
            wire [5:0]  rt_kind;
            wire [19:0] rt_time;
            wire [8:0]  rt_x;
            wire [7:0]  rt_y;
            wire [1:0]  rt_check;

            // tokens dropped by a failed check, one pulse per unit
            wire [4:0]  drop_token;
            assign cnt_drop_token_add[3*h +: 3] = {2'd0, drop_token[0]} + {2'd0, drop_token[1]} +
                                                  {2'd0, drop_token[2]} + {2'd0, drop_token[3]} +
                                                  {2'd0, drop_token[4]};

            // receiver
            rx #(.HEAD(h)) u_rx (
                .clk_pad         (h == 0 ? ha_clk : hb_clk),
                .lane_pad        (h == 0 ? ha_d   : hb_d),
                .board_rst       (board_rst),
                .rx_rst_req      (h == 0 ? req_rx_a : req_rx_b),
                .core_clk        (core_clk),
                .core_rst        (rx_core_rst),
                .core_brst       (rx_core_brst),
                .out_valid       (rx_valid),
                .out_credit      (rx_credit),
                .out_kind        (rx_kind),
                .out_time        (rx_time),
                .out_x           (rx_x),
                .out_y           (rx_y),
                .out_pol         (rx_pol),
                .out_check       (rx_check),
                .joined          (joined[h]),
                .cnt_bad_word    (cnt_bad_word[h]),
                .cnt_drop_resync (cnt_drop_resync[h]),
                .cnt_lost        (cnt_lost[h]),
                .cnt_drop_token  (drop_token[0]),
                .drop_reset_count(rx_drop_reset_count[h]),
                .err_valid       (err_valid[h]),
                .err_ram         (err_ram[h]),
                .err_addr        (err_addr[h]),
                .err_type        (err_type[h])
            );

            // The receiver sits beside its bank and the filter beside the
            // EBR columns. The token stream crosses between them registered
            // at both ends with credits, and the configuration is registered
            // on the way.
            tmr_reg #(.W(103)) u_cfg_pipe  (.clk(core_clk), .rst(pipe_rst), .en(1'b1),
                                            .d(cfg[h]), .q(head_cfg[h]));
            tmr_reg #(.W(1))   u_pend_pipe (.clk(core_clk), .rst(pipe_rst), .en(1'b1),
                                            .d(cfg_pending[h]), .q(head_pending[h]));
            tmr_reg #(.W(20))  u_take_pipe (.clk(core_clk), .rst(pipe_rst), .en(1'b1),
                                            .d(head_take_time[h]), .q(cfg_take_time[h]));

            // The commit handshake flags cross copy by copy and are voted in
            // front of the host, so one upset neither makes nor loses a commit.
            wire [2:0] take_copies, done_copies;
            pipe_copies u_take_flag_pipe (.clk(core_clk), .rst(pipe_rst), .d(head_take_copies),
                                          .q(take_copies));
            tmr_vote3   u_take_vote      (.in(take_copies), .out(cfg_take[h]));
            pipe_copies u_done_flag_pipe (.clk(core_clk), .rst(pipe_rst), .d(commit_done_copies),
                                          .q(done_copies));
            tmr_vote3   u_done_vote      (.in(done_copies), .out(hq_commit_done[h]));

            // correlation filter
            filt #(.HEAD(h)) u_filt (
                .clk            (core_clk),
                .rst            (filt_rst),
                .link_valid     (rx_valid),
                .link_credit    (rx_credit),
                .link_kind      (rx_kind),
                .link_time      (rx_time),
                .link_x         (rx_x),
                .link_y         (rx_y),
                .link_pol       (rx_pol),
                .link_check     (rx_check),
                .cfg_pending    (head_pending[h]),
                .cfg_take       (head_take_copies),
                .cfg_take_time  (head_take_time[h]),
                .cfg            (head_cfg[h]),
                .out_valid      (ft_valid),
                .out_kind       (ft_kind),
                .out_time       (ft_time),
                .out_x          (ft_x),
                .out_y          (ft_y),
                .out_pol        (ft_pol),
                .out_check      (ft_check),
                .out_fresh      (ft_fresh),
                .cnt_accepted   (cnt_accepted[h]),
                .cnt_drop_filter(cnt_drop_filter[h]),
                .cnt_drop_token (drop_token[1]),
                .err_valid      (err_valid[2 + h]),
                .err_ram        (err_ram[2 + h]),
                .err_addr       (err_addr[2 + h]),
                .err_type       (err_type[2 + h]),
                .err_ready      (filt_err_ready[h]),
                .err_high       (filt_err_high)
            );

            // flicker suppression
            flick #(.HEAD(h)) u_flick (
                .clk             (core_clk),
                .rst             (flick_rst),
                .in_valid        (ft_valid),
                .in_kind         (ft_kind),
                .in_time         (ft_time),
                .in_x            (ft_x),
                .in_y            (ft_y),
                .in_pol          (ft_pol),
                .in_check        (ft_check),
                .in_fresh        (ft_fresh),
                .cfg             (head_cfg[h]),
                .out_valid       (fl_valid),
                .out_kind        (fl_kind),
                .out_time        (fl_time),
                .out_x           (fl_x),
                .out_y           (fl_y),
                .out_pol         (fl_pol),
                .out_check       (fl_check),
                .cnt_drop_flicker(cnt_drop_flicker[h]),
                .cnt_drop_token  (drop_token[2]),
                .err_valid       (err_valid[4 + h]),
                .err_ram         (err_ram[4 + h]),
                .err_addr        (err_addr[4 + h]),
                .err_type        (err_type[4 + h])
            );

`ifndef SYNTHESIS
            // The units see the committed configuration one cycle late, so
            // every load must come at least two cycles after a commit.
            // The check arms only once the unit reset has been seen on a
            // clock edge and released, because a reset held from time zero
            // gives the asynchronous clear no edge in simulation.
            /* verilator lint_off PROCASSINIT */
            /* verilator lint_off SYNCASYNCNET */
            reg cfg_check_reset = 1'b0, cfg_check_armed = 1'b0;
            always @(posedge core_clk) begin
                if (pipe_rst[0])
                    cfg_check_reset <= 1'b1;
                cfg_check_armed <= cfg_check_reset && !pipe_rst[0];
            end
            /* verilator lint_on SYNCASYNCNET */
            /* verilator lint_on PROCASSINIT */

            always @(posedge core_clk)
                if (cfg_check_armed && (u_filt.st_commit[6] || u_filt.st_cmt8 || u_flick.load_update_cfg || u_flick.load_lock_cfg
                     || u_rate.s2_load || u_rate.s4_load) && head_cfg[h] !== cfg[h])
                    $error("head %0d configuration loaded from a stale pipeline", h);
`endif

            // budget
            rate #(.HEAD(h)) u_rate (
                .clk            (core_clk),
                .rst            (rate_rst),
                .in_valid       (fl_valid),
                .in_kind        (fl_kind),
                .in_time        (fl_time),
                .in_x           (fl_x),
                .in_y           (fl_y),
                .in_pol         (fl_pol),
                .in_check       (fl_check),
                .cfg            (head_cfg[h]),
                .out_valid      (rt_valid),
                .out_kind       (rt_kind),
                .out_time       (rt_time),
                .out_x          (rt_x),
                .out_y          (rt_y),
                .out_pol        (rt_pol),
                .out_check      (rt_check),
                .cnt_drop_budget(cnt_drop_budget[h]),
                .cnt_drop_token (drop_token[3])
            );

            // packet coder
            wire [2:0]  word_valid;
            wire        fifo_up, report_request, report_seen;
            wire [60:0] word_data;
            wire [10:0] fifo_level;
            wire [15:0] fifo_loss_add, report_addr;
            wire [7:0]  report_ram;
            wire [1:0]  report_type;

            coder #(.HEAD(h)) u_coder (
                .clk               (core_clk),
                .rst               (coder_rst),
                .brst              (coder_brst),
                .in_valid          (rt_valid),
                .in_kind           (rt_kind),
                .in_time           (rt_time),
                .in_x              (rt_x),
                .in_y              (rt_y),
                .in_pol            (rt_pol),
                .in_check          (rt_check),
                .cnt_coded         (cnt_coded[h]),
                .cnt_packets       (cnt_packets[h]),
                .commit_done       (commit_done_copies),
                .cnt_drop_token    (drop_token[4]),
                .cnt_drop_full_add (cnt_drop_full_add[h]),
                .cnt_drop_reset_add(cnt_drop_reset_add[h]),
                .word_valid        (word_valid),
                .word_data         (word_data),
                .fifo_level        (fifo_level),
                .fifo_up           (fifo_up),
                .fifo_loss_add     (fifo_loss_add),
                .fifo_report_request(report_request),
                .fifo_report_ram   (report_ram),
                .fifo_report_addr  (report_addr),
                .fifo_report_type  (report_type),
                .fifo_report_seen  (report_seen),
                .err_valid         (err_valid[6 + h]),
                .err_ram           (err_ram[6 + h]),
                .err_addr          (err_addr[6 + h]),
                .err_type          (err_type[6 + h])
            );

            // The coder's packet FIFO is placed beside the ring, and its word
            // stream crosses the device registered in the core domain.
            ring_intake_fifo u_intake (
                .core_clk      (core_clk),
                .core_rst      (intake_rst),
                .core_brst     (intake_brst),
                .word_valid    (word_valid),
                .word_data     (word_data),
                .level         (fifo_level),
                .up            (fifo_up),
                .loss_add      (fifo_loss_add),
                .report_request(report_request),
                .report_ram    (report_ram),
                .report_addr   (report_addr),
                .report_type   (report_type),
                .report_seen   (report_seen),
                .hram_clk      (hram_clk),
                .hram_rst      (intake_hram_rst),
                .pkt_valid     (pkt_valid[h]),
                .pkt_ready     (pkt_ready[h]),
                .pkt_data      (pkt_data[h]),
                .pkt_up        (pkt_up[h])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // HyperRAM ring
    // ------------------------------------------------------------------------
    wire [2:0]  ring_valid, ring_credit;
    wire        ring_up;
    wire [60:0] ring_data;
    wire [31:0] st_level, st_sec, st_ded, st_lost_a, st_lost_b, st_pushed_a, st_pushed_b;
    wire        st_trained, st_full, st_train_failed, st_link_quiet;

    wire [2:0] ring_hram_rst, ring_hram_brst, ring_link_rst, ring_core_rst;
    rst_stage3 u_ring_hram_rst  (.clk(hram_clk), .arst(hram_rst),  .rst(ring_hram_rst));
    rst_stage3 u_ring_hram_brst (.clk(hram_clk), .arst(hram_brst), .rst(ring_hram_brst));
    rst_stage3 u_ring_link_rst  (.clk(link_clk), .arst(link_rst),  .rst(ring_link_rst));
    rst_stage3 u_ring_core_rst  (.clk(core_clk), .arst(core_rst),  .rst(ring_core_rst));

    ring u_ring (
        .hram_clk        (hram_clk),
        .hram_clk90      (hram_clk90),
        .cap_clk         (cap_clk),
        .hram_rst        (ring_hram_rst),
        .hram_brst       (ring_hram_brst),
        .pll_phasesel    (pll_phasesel),
        .pll_phasedir    (pll_phasedir),
        .pll_phasestep   (pll_phasestep),
        .pll_phaseloadreg(pll_phaseloadreg),
        .pkt_a_valid     (pkt_valid[0]),
        .pkt_a_ready     (pkt_ready[0]),
        .pkt_a_data      (pkt_data[0]),
        .pkt_a_up        (pkt_up[0]),
        .pkt_b_valid     (pkt_valid[1]),
        .pkt_b_ready     (pkt_ready[1]),
        .pkt_b_data      (pkt_data[1]),
        .pkt_b_up        (pkt_up[1]),
        .link_clk        (link_clk),
        .link_rst        (ring_link_rst),
        .link_valid      (ring_valid),
        .link_credit     (ring_credit),
        .link_data       (ring_data),
        .link_up         (ring_up),
        .hr_ck           (hr_ck),
        .hr_ck_n         (hr_ck_n),
        .hr_cs_n         (hr_cs_n),
        .hr_rst_n        (hr_rst_n),
        .hr_dq           (hr_dq),
        .hr_rwds         (hr_rwds),
        .core_clk        (core_clk),
        .core_rst        (ring_core_rst),
        .st_level        (st_level),
        .st_sec          (st_sec),
        .st_ded          (st_ded),
        .st_lost_a       (st_lost_a),
        .st_lost_b       (st_lost_b),
        .st_pushed_a     (st_pushed_a),
        .st_pushed_b     (st_pushed_b),
        .st_trained      (st_trained),
        .st_full         (st_full),
        .st_train_failed (st_train_failed),
        .st_link_quiet   (st_link_quiet),
        .err_valid       (err_valid[8]),
        .err_ram         (err_ram[8]),
        .err_addr        (err_addr[8]),
        .err_type        (err_type[8])
    );

    // ------------------------------------------------------------------------
    // Host link, registers and reset control
    // ------------------------------------------------------------------------
    wire [71:0]  err_ram_bus;
    wire [143:0] err_addr_bus;
    wire [17:0]  err_type_bus;

    genvar s;
    generate
        for (s = 0; s < 9; s = s + 1) begin : g_err
            assign err_ram_bus [8*s +: 8]   = err_ram[s];
            assign err_addr_bus[16*s +: 16] = err_addr[s];
            assign err_type_bus[2*s +: 2]   = err_type[s];
        end
    endgenerate

    // Counter pulses, error reports and status words cross the device to
    // the host through one register stage.
    wire [1:0]   hq_accepted, hq_drop_filter, hq_drop_flicker, hq_drop_budget, hq_drop_resync;
    wire [1:0]   hq_bad_word, hq_lost, hq_coded, hq_packets, hq_joined;
    wire [5:0]   hq_drop_token_add;
    wire [31:0]  hq_drop_full_add, hq_drop_reset_add;
    wire [63:0]  hq_rx_drop_reset;
    wire [8:0]   hq_err_valid;
    wire [71:0]  hq_err_ram;
    wire [143:0] hq_err_addr;
    wire [17:0]  hq_err_type;
    wire [31:0]  hq_level, hq_sec, hq_ded, hq_lost_a, hq_lost_b, hq_pushed_a, hq_pushed_b;
    wire         hq_trained, hq_full, hq_train_failed, hq_link_quiet;

    pipe_reg #(.W(26)) u_pulse_pipe (
        .clk(core_clk),
        .d  ({cnt_accepted, cnt_drop_filter, cnt_drop_flicker, cnt_drop_budget, cnt_drop_resync,
              cnt_bad_word, cnt_lost, cnt_coded, cnt_packets, joined, cnt_drop_token_add}),
        .q  ({hq_accepted, hq_drop_filter, hq_drop_flicker, hq_drop_budget, hq_drop_resync,
              hq_bad_word, hq_lost, hq_coded, hq_packets, hq_joined, hq_drop_token_add})
    );

    pipe_reg #(.W(128)) u_count_pipe (
        .clk(core_clk),
        .d  ({cnt_drop_full_add[1], cnt_drop_full_add[0], cnt_drop_reset_add[1], cnt_drop_reset_add[0],
              rx_drop_reset_count[1], rx_drop_reset_count[0]}),
        .q  ({hq_drop_full_add, hq_drop_reset_add, hq_rx_drop_reset})
    );

    pipe_reg #(.W(243)) u_err_pipe (
        .clk(core_clk),
        .d  ({err_valid, err_ram_bus, err_addr_bus, err_type_bus}),
        .q  ({hq_err_valid, hq_err_ram, hq_err_addr, hq_err_type})
    );

    // the host's intake room and queue mark, back to the filters
    pipe_reg #(.W(3)) u_err_back_pipe (
        .clk(core_clk),
        .d  ({host_err_ready, host_err_high}),
        .q  ({filt_err_ready, filt_err_high})
    );

    pipe_reg #(.W(228)) u_status_pipe (
        .clk(core_clk),
        .d  ({st_level, st_sec, st_ded, st_lost_a, st_lost_b, st_pushed_a, st_pushed_b,
              st_trained, st_full, st_train_failed, st_link_quiet}),
        .q  ({hq_level, hq_sec, hq_ded, hq_lost_a, hq_lost_b, hq_pushed_a, hq_pushed_b,
              hq_trained, hq_full, hq_train_failed, hq_link_quiet})
    );

    wire [2:0] host_core_rst, host_core_brst, host_link_rst, host_link_brst;
    rst_stage3 u_host_core_rst  (.clk(core_clk), .arst(core_rst),  .rst(host_core_rst));
    rst_stage3 u_host_core_brst (.clk(core_clk), .arst(core_brst), .rst(host_core_brst));
    rst_stage3 u_host_link_rst  (.clk(link_clk), .arst(link_rst),  .rst(host_link_rst));
    rst_stage3 u_host_link_brst (.clk(link_clk), .arst(link_brst), .rst(host_link_brst));

    host u_host (
        .osc_clk            (osc_clk),
        .board_rst          (board_rst),
        .pll_locked         (core_locked & hram_locked),
        .req_rx_a           (req_rx_a),
        .req_rx_b           (req_rx_b),
        .req_core           (req_core),
        .req_hram           (req_hram),
        .req_link           (req_link),
        .req_up             (req_up),
        .req_board          (req_board),
        .core_clk           (core_clk),
        .core_rst           (host_core_rst),
        .core_brst          (host_core_brst),
        .link_clk           (link_clk),
        .link_rst           (host_link_rst),
        .link_brst          (host_link_brst),
        .up_clk             (up_clk),
        .up_rst             (up_rst),
        .up_brst            (up_brst),
        .ul_d_pad           (ul_d),
        .dl_clk_pad         (dl_clk),
        .dl_d_pad           (dl_d),
        .ring_valid         (ring_valid),
        .ring_credit        (ring_credit),
        .ring_data          (ring_data),
        .ring_up            (ring_up),
        .cfg_a              (cfg[0]),
        .cfg_b              (cfg[1]),
        .cfg_pending_a      (cfg_pending[0]),
        .cfg_pending_b      (cfg_pending[1]),
        .cfg_take_a         (cfg_take[0]),
        .cfg_take_b         (cfg_take[1]),
        .cfg_take_time_a    (cfg_take_time[0]),
        .cfg_take_time_b    (cfg_take_time[1]),
        .commit_done_a      (hq_commit_done[0]),
        .commit_done_b      (hq_commit_done[1]),
        .cnt_accepted       (hq_accepted),
        .cnt_drop_filter    (hq_drop_filter),
        .cnt_drop_flicker   (hq_drop_flicker),
        .cnt_drop_budget    (hq_drop_budget),
        .cnt_drop_resync    (hq_drop_resync),
        .cnt_bad_word       (hq_bad_word),
        .cnt_lost           (hq_lost),
        .cnt_coded          (hq_coded),
        .cnt_packets        (hq_packets),
        .cnt_drop_token_add (hq_drop_token_add),
        .joined             (hq_joined),
        .cnt_drop_full_add  (hq_drop_full_add),
        .cnt_drop_reset_add (hq_drop_reset_add),
        .rx_drop_reset_count(hq_rx_drop_reset),
        .st_level           (hq_level),
        .st_sec             (hq_sec),
        .st_ded             (hq_ded),
        .st_lost_a          (hq_lost_a),
        .st_lost_b          (hq_lost_b),
        .st_pushed_a        (hq_pushed_a),
        .st_pushed_b        (hq_pushed_b),
        .st_trained         (hq_trained),
        .st_full            (hq_full),
        .st_train_failed    (hq_train_failed),
        .st_link_quiet      (hq_link_quiet),
        .err_valid          (hq_err_valid),
        .err_ram            (hq_err_ram),
        .err_addr           (hq_err_addr),
        .err_type           (hq_err_type),
        .err_ready          (host_err_ready),
        .err_high           (host_err_high)
    );
endmodule
