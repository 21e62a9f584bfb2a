// ============================================================================
// top_tb.sv
// Top-level testbench running one case folder
// ============================================================================

// Times in uplink.cmds and resets.cmds count from the first sensor word
// slot. The sensors start once the ring reports trained, so every case sees
// a settled image. A domain reset is sent as an uplink reset frame, except
// for the up domain, whose request is forced from here. After the up reset
// ends an uplink read starts in the first cycle, and the release of every
// domain reset is logged with the traffic seen in its first cycle. Once the
// sensors and the uplink file are done and the link has drained, the
// telemetry period is set to 1024 core cycles, so the last telemetry frames
// carry the final counters, and then to zero, so the capture ends on an idle
// link.

`timescale 1ns / 1ps

// Testbench code: processes update state in order, delays are computed at
// run time and check expressions mix widths.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off SYNCASYNCNET */

module top_tb;
    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string folder;
    int    max_us        = 20000;
    int    drain_us      = 80;
    int    settle_ns     = 2000;
    int    train_us      = 400;
    int    up_hold_ns    = 1000;
    int    telemetry_us  = 40;
    int    idle_us       = 30;
    real   preroll_ns    = 3000.0;
    int    errors        = 0;
    realtime origin      = 0.0;

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    reg osc_clk = 1'b0;
    reg reset_n = 1'b0;
    always #20 osc_clk = ~osc_clk;

    wire       ha_clk, hb_clk, ul_clk, ul_d, dl_clk;
    wire [3:0] ha_d, hb_d;
    wire [1:0] dl_d;
    wire       hr_ck, hr_ck_n, hr_cs_n, hr_rst_n;
    wire [7:0] hr_dq;
    wire       hr_rwds;

    reg  sensors_on = 1'b0;
    reg  uplink_on  = 1'b0;
    wire ha_done, hb_done;
    int  ha_words, hb_words, ul_frames, dl_cycles;

    sensor_ser #(.NAME("a")) u_head_a (.enable(sensors_on), .clk(ha_clk), .lanes(ha_d),
                                       .done(ha_done), .words_sent(ha_words));
    sensor_ser #(.NAME("b")) u_head_b (.enable(sensors_on), .clk(hb_clk), .lanes(hb_d),
                                       .done(hb_done), .words_sent(hb_words));
    uplink_drv   u_uplink   (.enable(uplink_on), .clk(ul_clk), .data(ul_d), .frames_sent(ul_frames));
    downlink_cap u_downlink (.clk(dl_clk), .lanes(dl_d), .enable(1'b1), .cycles(dl_cycles));
    hyperram     u_hram     (.ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .rst_n(hr_rst_n),
                             .dq(hr_dq), .rwds(hr_rwds));

    top dut (
        .osc_clk(osc_clk), .reset_n(reset_n),
        .ha_clk(ha_clk), .ha_d(ha_d), .hb_clk(hb_clk), .hb_d(hb_d),
        .dl_clk(dl_clk), .dl_d(dl_d), .ul_clk(ul_clk), .ul_d(ul_d),
        .hr_ck(hr_ck), .hr_ck_n(hr_ck_n), .hr_cs_n(hr_cs_n), .hr_rst_n(hr_rst_n),
        .hr_dq(hr_dq), .hr_rwds(hr_rwds));

    // ------------------------------------------------------------------------
    // Commit times, taken where the filter takes the staged set
    // ------------------------------------------------------------------------
    int commits_fd = 0;
    int commits    = 0;
    always @(posedge dut.core_clk)
        for (int h = 0; h < 2; h++)
            if (dut.cfg_take[h] && commits_fd != 0) begin
                $fwrite(commits_fd, "%0d %0d\n", h, dut.cfg_take_time[h]);
                commits++;
            end

    // ------------------------------------------------------------------------
    // Token counts for the run summary
    // ------------------------------------------------------------------------
    int rx_tokens [2] = '{0, 0};
    int rx_joins  [2] = '{0, 0};
    int packets_out [2] = '{0, 0};
    always @(posedge dut.core_clk) begin
        if (dut.g_head[0].rx_valid && dut.g_head[0].rx_ready) begin
            rx_tokens[0]++;
            if (dut.g_head[0].rx_kind == 2'd3) rx_joins[0]++;
        end
        if (dut.g_head[1].rx_valid && dut.g_head[1].rx_ready) begin
            rx_tokens[1]++;
            if (dut.g_head[1].rx_kind == 2'd3) rx_joins[1]++;
        end
        if (dut.cnt_packets[0]) packets_out[0]++;
        if (dut.cnt_packets[1]) packets_out[1]++;
    end

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------
    typedef struct {
        realtime at;
        string   domain;
    } reset_t;

    reset_t resets [$];
    int     reset_sequence = 8'ha0;

    function automatic int domain_bit(input string domain);
        case (domain)
            "rx_a": return 0;
            "rx_b": return 1;
            "core": return 2;
            "hram": return 3;
            "link": return 4;
            "up":   return 5;
            default: return -1;
        endcase
    endfunction

    task automatic load_resets(input string path);
        int    fd;
        string line, domain;
        longint at;
        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "top_tb: cannot open %s", path);
        while ($fgets(line, fd) > 0) begin
            reset_t r;
            int     hash;
            hash = -1;
            for (int i = 0; i < line.len(); i++)
                if (line[i] == "#") begin
                    hash = i;
                    break;
                end
            if (hash >= 0)
                line = line.substr(0, hash - 1);
            domain = "";
            if ($sscanf(line, "%s", domain) != 1 || domain == "")
                continue;
            if ($sscanf(line, "%d %s", at, domain) != 2 || domain_bit(domain) < 0)
                $fatal(1, "top_tb: cannot parse %s: %s", path, line);
            r.at     = at;
            r.domain = domain;
            resets.push_back(r);
        end
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Injected double-bit errors: head, x, group, filter input token index
    // ------------------------------------------------------------------------
    // The filter word for (x, g) sits in class (x mod 5) + 5 (g mod 2),
    // block g div 16, address ((g div 2) mod 8, x div 5). The error is placed
    // once the head's filter has taken exactly that many tokens.
    int error_head [$], error_x [$], error_group [$], error_token [$];
    int   injected = 0;
    event inject_now [2];
    int   inject_class [2];
    int   inject_block [2];
    int   inject_addr [2];

    task automatic load_errors(input string path);
        int    fd;
        string line;
        int    e [4];
        fd = $fopen(path, "r");
        if (fd == 0)
            return;
        while ($fgets(line, fd) > 0) begin
            string first;
            first = "";
            if ($sscanf(line, "%s", first) != 1 || first == "" || first[0] == "#")
                continue;
            if ($sscanf(line, "%d %d %d %d", e[0], e[1], e[2], e[3]) != 4 || e[0] < 0 || e[0] > 1)
                $fatal(1, "top_tb: cannot parse %s: %s", path, line);
            error_head.push_back(e[0]);
            error_x.push_back(e[1]);
            error_group.push_back(e[2]);
            error_token.push_back(e[3]);
        end
        $fclose(fd);
    endtask

    genvar head, word_class, word_block;
    generate
        for (head = 0; head < 2; head = head + 1) begin : g_errors
            int taken = 0;
            always @(posedge dut.core_clk) begin
                if (dut.g_head[head].rx_valid && dut.g_head[head].rx_ready)
                    taken++;
                foreach (error_token[k])
                    if (error_head[k] == head && error_token[k] == taken && error_x[k] >= 0) begin
                        inject_class[head] = (error_x[k] % 5) + 5 * (error_group[k] % 2);
                        inject_block[head] = error_group[k] / 16;
                        inject_addr[head]  = ((error_group[k] / 2) % 8) * 64 + error_x[k] / 5;
                        error_x[k] = -1;
                        -> inject_now[head];
                    end
            end
            for (word_class = 0; word_class < 10; word_class = word_class + 1) begin : g_class
                for (word_block = 0; word_block < 5; word_block = word_block + 1) begin : g_block
                    always @(inject_now[head])
                        if (inject_class[head] == word_class && inject_block[head] == word_block) begin
                            dut.g_head[head].u_filt.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr[head]][2]  ^= 1'b1;
                            dut.g_head[head].u_filt.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr[head]][17] ^= 1'b1;
                            injected++;
                        end
                end
            end
        end
    endgenerate

    task automatic up_reset_hook();
        force dut.req_up = 3'b111;
        #(up_hold_ns);
        release dut.req_up;
        // first up cycle after the synchronizers release
        @(negedge dut.up_rst[0] or negedge dut.up_rst[1] or negedge dut.up_rst[2]);
        wait (dut.up_rst == 3'b000);
        u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h02, 16'h0000, 32'd0));
        reset_sequence++;
        $display("%t top_tb: up reset released, read queued for the first cycle", $realtime);
    endtask

    task automatic play_resets();
        foreach (resets[i]) begin
            realtime at = origin + resets[i].at;
            if (at > $realtime)
                #(at - $realtime);
            $display("%t top_tb: reset %s", $realtime, resets[i].domain);
            if (resets[i].domain == "up") begin
                up_reset_hook();
            end else begin
                u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h03, 16'h0000,
                                                   32'(1) << domain_bit(resets[i].domain)));
                reset_sequence++;
            end
        end
    endtask

    // reset releases and the traffic seen in the first cycle after them
    reg core_in_reset = 1'b0, hram_in_reset = 1'b0, link_in_reset = 1'b0, up_in_reset = 1'b0;

    task automatic log_release(input string name, input bit busy);
        $display("%t top_tb: %s reset ended, first cycle %s", $realtime, name, busy ? "busy" : "idle");
    endtask

    always @(posedge dut.core_clk) begin
        if (core_in_reset && dut.core_rst == 3'b000)
            log_release("core", dut.g_head[0].rx_valid || dut.g_head[1].rx_valid);
        core_in_reset <= |dut.core_rst;
    end

    always @(posedge dut.hram_clk) begin
        if (hram_in_reset && dut.hram_rst == 3'b000)
            log_release("hram", |dut.pkt_valid);
        hram_in_reset <= |dut.hram_rst;
    end

    always @(posedge dut.link_clk) begin
        if (link_in_reset && dut.link_rst == 3'b000)
            log_release("link", dut.ring_valid);
        link_in_reset <= |dut.link_rst;
    end

    always @(posedge dut.up_clk) begin
        if (up_in_reset && dut.up_rst == 3'b000)
            log_release("up", ul_d);
        up_in_reset <= |dut.up_rst;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        realtime deadline;
        string   path;

        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "top_tb: +case=<folder> missing");
        void'($value$plusargs("max_us=%d", max_us));
        void'($value$plusargs("drain_us=%d", drain_us));
        void'($value$plusargs("train_us=%d", train_us));
        void'($value$plusargs("preroll_ns=%f", preroll_ns));

        load_resets({folder, "/resets.cmds"});
        load_errors({folder, "/errors.cmds"});
        commits_fd = $fopen({folder, "/commits.txt"}, "w");
        if (commits_fd == 0)
            $fatal(1, "top_tb: cannot write %s/commits.txt", folder);

        // board reset, then wait for the ring's training
        #500;
        reset_n = 1'b1;
        fork
            begin
                wait (dut.st_trained === 1'b1);
            end
            begin
                #(train_us * 1000.0);
            end
        join_any
        disable fork;
        if (dut.st_trained !== 1'b1) begin
            errors++;
            $display("%t top_tb: ERROR ring not trained after %0d us", $realtime, train_us);
        end
        if (dut.st_train_failed === 1'b1) begin
            errors++;
            $display("%t top_tb: ERROR ring training failed", $realtime);
        end
        #(settle_ns);

        // case time origin at the first word, after the clock pre-roll
        sensors_on = 1'b1;
        #(preroll_ns);
        origin = $realtime;
        u_uplink.shift(origin);
        uplink_on  = 1'b1;
        fork
            play_resets();
        join_none

        deadline = origin + max_us * 1000.0;
        fork
            begin
                wait (ha_done && hb_done && u_uplink.pending.size() == 0);
                #(drain_us * 1000.0);
                // final counters: telemetry every 1024 core cycles once the
                // packet path is idle
                u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h01, 16'h0008, 32'd1));
                reset_sequence++;
                #(telemetry_us * 1000.0);
                // stop telemetry again so the capture ends on an idle link
                u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h01, 16'h0008, 32'd0));
                reset_sequence++;
                #(idle_us * 1000.0);
            end
            begin
                #(deadline - $realtime);
                errors++;
                $display("%t top_tb: ERROR time-out after %0d us", $realtime, max_us);
            end
        join_any
        disable fork;
        finish_run();
    end

    int status_fd;

    task automatic finish_run();
        u_downlink.close();
        $fclose(commits_fd);
        u_hram.report();
        errors += u_hram.errors;
        if (injected != error_token.size()) begin
            errors++;
            $display("top_tb: ERROR %0d double-bit errors listed, %0d injected", error_token.size(), injected);
        end
        if (u_hram.flips_done > 0 && dut.st_sec == 32'd0) begin
            errors++;
            $display("top_tb: ERROR a HyperRAM bit was flipped but the ring corrected no word");
        end
        $display("top_tb: receiver reset losses a %0d, b %0d", dut.rx_drop_reset_count[0], dut.rx_drop_reset_count[1]);
        $display("top_tb: head a %0d tokens, %0d joins, %0d packets; head b %0d tokens, %0d joins, %0d packets",
                 rx_tokens[0], rx_joins[0], packets_out[0], rx_tokens[1], rx_joins[1], packets_out[1]);
        $display("top_tb: %0d + %0d words sent, %0d uplink frames, %0d link cycles, %0d commits, %0d input window violations",
                 ha_words, hb_words, ul_frames, dl_cycles, commits, ecp5_sim_pkg::violations);
        // The verdict goes to a file and the run ends normally, so that the
        // coverage of a failing run is still written.
        status_fd = $fopen({folder, "/tb_status.txt"}, "w");
        $fwrite(status_fd, "%s %0d\n", (errors == 0) ? "pass" : "fail", errors);
        $fclose(status_fd);
        $display("top_tb: %s, %0d errors", (errors == 0) ? "pass" : "fail", errors);
        $finish;
    endtask
endmodule
