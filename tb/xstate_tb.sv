// ============================================================================
// xstate_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

// Runs under Icarus Verilog, where every flip-flop starts as X. After the
// board reset and the ring's training, both heads play their word files and
// every listed control signal is sampled on its own clock. Any X or Z fails.
// With +heads_early=1 the heads' clocks run from the start of the board
// reset instead, as on a board whose sensors are powered first. +force_x=1
// holds one head's receiver valid at X for one core cycle, to show that the
// check fails. Plusargs: +ha_words, +hb_words, +run_us, +train_us,
// +heads_early, +force_x.

`timescale 1ns / 1ps

module xstate_tb;
    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    reg osc_clk = 1'b0;
    reg reset_n = 1'b1;
    always #20 osc_clk = ~osc_clk;

    reg ul_clk = 1'b0;
    always #10 ul_clk = ~ul_clk;

    wire       ha_clk, hb_clk, dl_clk;
    wire [3:0] ha_d, hb_d;
    wire [1:0] dl_d;
    wire       hr_ck, hr_ck_n, hr_cs_n, hr_rst_n;
    wire [7:0] hr_dq;
    wire       hr_rwds;
    reg        sensors_on = 1'b0;
    wire       ha_done, hb_done;
    integer    ha_words, hb_words;

    sensor_ser #(.NAME("a")) u_head_a (.enable(sensors_on), .clk(ha_clk), .lanes(ha_d),
                                       .done(ha_done), .words_sent(ha_words));
    sensor_ser #(.NAME("b")) u_head_b (.enable(sensors_on), .clk(hb_clk), .lanes(hb_d),
                                       .done(hb_done), .words_sent(hb_words));
    hyperram u_hram (.ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .rst_n(hr_rst_n),
                     .dq(hr_dq), .rwds(hr_rwds));

    top dut (
        .osc_clk(osc_clk), .reset_n(reset_n),
        .ha_clk(ha_clk), .ha_d(ha_d), .hb_clk(hb_clk), .hb_d(hb_d),
        .dl_clk(dl_clk), .dl_d(dl_d), .ul_clk(ul_clk), .ul_d(1'b0),
        .hr_ck(hr_ck), .hr_ck_n(hr_ck_n), .hr_cs_n(hr_cs_n), .hr_rst_n(hr_rst_n),
        .hr_dq(hr_dq), .hr_rwds(hr_rwds));

    // ------------------------------------------------------------------------
    // Control signals by clock
    // ------------------------------------------------------------------------
    wire [46:0] core_control = {
        dut.core_rst, dut.pkt_up,
        dut.g_head[0].rx_valid, dut.g_head[0].rx_credit, dut.g_head[0].ft_valid, dut.g_head[0].fl_valid,
        dut.g_head[0].rt_valid, dut.g_head[0].word_valid, dut.g_head[0].fifo_up,
        dut.g_head[1].rx_valid, dut.g_head[1].rx_credit, dut.g_head[1].ft_valid, dut.g_head[1].fl_valid,
        dut.g_head[1].rt_valid, dut.g_head[1].word_valid, dut.g_head[1].fifo_up,
        dut.joined, dut.st_trained, dut.st_train_failed};
    wire [13:0] hram_control = {dut.hram_rst, dut.pkt_valid, dut.pkt_ready, hr_ck, hr_ck_n, hr_cs_n,
                                hr_rst_n, dut.u_ring.level[1:0]};
    wire [14:0] link_control = {dut.link_rst, dut.ring_valid, dut.ring_credit, dut.ring_up, dl_clk, dl_d,
                                dut.u_host.tel_valid, dut.u_host.tel_up};
    wire [2:0]  up_control   = dut.up_rst;

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------
    reg     armed = 1'b0;
    integer unknown = 0, samples = 0, force_x = 0;

    task report(input [8*8-1:0] clock_name, input [63:0] value);
        begin
            if (unknown < 10)
                $display("%t xstate_tb: ERROR unknown %0s control bit: %b", $realtime, clock_name, value);
            unknown = unknown + 1;
        end
    endtask

    always @(posedge dut.core_clk) if (armed) begin
        samples = samples + 1;
        if (^core_control === 1'bx) report("core", core_control);
    end
    always @(posedge dut.hram_clk) if (armed) begin
        samples = samples + 1;
        if (^hram_control === 1'bx) report("hram", hram_control);
    end
    always @(posedge dut.link_clk) if (armed) begin
        samples = samples + 1;
        if (^link_control === 1'bx) report("link", link_control);
    end
    always @(posedge ul_clk) if (armed) begin
        samples = samples + 1;
        if (^up_control === 1'bx) report("up", up_control);
    end

    // progress, since a four-state run of the whole image is slow
    always #10000 $display("%t xstate_tb: %0d samples, %0d unknown", $realtime, samples, unknown);

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer run_us = 200, train_us = 400, waited, heads_early = 0;

    initial begin
        if (!$value$plusargs("run_us=%d", run_us)) run_us = 200;
        if (!$value$plusargs("train_us=%d", train_us)) train_us = 400;
        if (!$value$plusargs("force_x=%d", force_x)) force_x = 0;
        if (!$value$plusargs("heads_early=%d", heads_early)) heads_early = 0;
        if (heads_early != 0)
            sensors_on = 1'b1;

        // The board reset is asserted at 1 ns, not from time zero. A level
        // present from time zero gives the asynchronous presets no edge in
        // an event simulator, so a synchronizer whose clock starts only after
        // the release (the PLL clocks, the head clocks) would keep its X,
        // while on the device the preset acts on the level.
        #1;
        reset_n = 1'b0;
        #499;
        reset_n = 1'b1;

        // every domain out of reset, then the checks start
        wait (dut.core_rst === 3'b000 && dut.hram_rst === 3'b000 && dut.link_rst === 3'b000
              && dut.up_rst === 3'b000);
        @(posedge dut.core_clk);
        armed = 1'b1;
        $display("%t xstate_tb: every domain out of reset, sampling", $realtime);

        waited = 0;
        while (dut.st_trained !== 1'b1 && waited < train_us) begin
            #1000;
            waited = waited + 1;
        end
        if (dut.st_trained !== 1'b1) begin
            $display("%t xstate_tb: ERROR ring not trained after %0d us", $realtime, train_us);
            unknown = unknown + 1;
        end
        sensors_on = 1'b1;
        $display("%t xstate_tb: heads on", $realtime);

        if (force_x != 0) begin
            #(run_us * 500.0);
            @(negedge dut.core_clk);
            force dut.g_head[0].rx_valid = 1'bx;
            @(negedge dut.core_clk);
            release dut.g_head[0].rx_valid;
            #(run_us * 500.0);
        end else begin
            #(run_us * 1000.0);
        end

        $display("xstate_tb: %0d samples, %0d unknown, %0d + %0d words sent", samples, unknown,
                 ha_words, hb_words);
        if (samples == 0 || unknown != 0)
            $display("xstate_tb: fail");
        else
            $display("xstate_tb: pass");
        $finish;
    end
endmodule
