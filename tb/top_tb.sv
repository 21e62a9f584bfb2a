// ============================================================================
// top_tb.sv
// Top-level testbench running one case folder
// ============================================================================

// Times in uplink.cmds and resets.cmds count from the first sensor word
// slot. The sensors start once the ring reports trained, so every case sees
// a settled image. A domain reset is sent as an uplink reset frame, except
// for the up domain, whose request is forced from here. The packet FIFOs
// and the link FIFO are cleared with the domains on both their sides, so
// for hram and link the first access is checked in the first cycle that
// can carry one: the ring opening after its training, and the first word
// the link takes. The testbench writes the uplink reads it expects answered
// to reads.expected, the telemetry values it expects to telemetry.expected
// and the downlink cycle of the case origin to tb_origin.txt, for
// check_frames.py. Once the sensors and the uplink file are done and the
// link has drained, the telemetry period is set to 1024 core cycles, so the
// last telemetry frames carry the final counters, and then to zero, so the
// capture ends on an idle link.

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
    int    origin_cycles = 0;

    // resets listed and resets that found a packet open, per domain
    int    listed [6]      = '{0, 0, 0, 0, 0, 0};
    int    in_packet [6]   = '{0, 0, 0, 0, 0, 0};
    int    other_drops [2] = '{0, 0};
    int    listed_up_done  = 0;

    // +resets_between_packets: the case places its resets outside packets on
    // purpose, so none of them need find a packet open
    bit    resets_between_packets = 1'b0;

    // +drop_reset_check: at a core reset the packets closed so far by each
    // coder are listed for the DROP_RESET check
    bit    drop_reset_check = 1'b0;

    // +fault_check=1 turns every check of this testbench against the run, so
    // each one is seen to fail once
    bit    fault_check     = 1'b0;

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
    // Only commits after the case origin are logged. Some power-up seeds give
    // cfg_take a random value at the first core edge, before the reset
    // synchronizers have set, and the model would take that for a commit.
    int commits_fd = 0;
    int commits    = 0;
    always @(posedge dut.core_clk)
        for (int h = 0; h < 2; h++)
            if (dut.cfg_take[h] && commits_fd != 0 && origin > 0.0) begin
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
        if (majority(dut.g_head[0].rx_valid)) begin
            rx_tokens[0]++;
            if (dut.g_head[0].rx_kind == 6'b110110) rx_joins[0]++;
        end
        if (majority(dut.g_head[1].rx_valid)) begin
            rx_tokens[1]++;
            if (dut.g_head[1].rx_kind == 6'b110110) rx_joins[1]++;
        end
        if (dut.cnt_packets[0]) packets_out[0]++;
        if (dut.cnt_packets[1]) packets_out[1]++;
    end

    // ------------------------------------------------------------------------
    // Rate log
    // ------------------------------------------------------------------------
    // +rate_log=<file> adds a line every 10 us of case time: events taken
    // from each rx FIFO, packet FIFO words taken by the ring per head, link
    // FIFO words taken by the host (7 payload bytes each) and the ring level
    // in 16-byte units.
    longint events_taken [2] = '{0, 0};
    longint ring_words [2]   = '{0, 0};
    longint link_taken       = 0;
    always @(posedge dut.core_clk) begin
        if (majority(dut.g_head[0].rx_valid) && dut.g_head[0].rx_kind == 6'd0)
            events_taken[0]++;
        if (majority(dut.g_head[1].rx_valid) && dut.g_head[1].rx_kind == 6'd0)
            events_taken[1]++;
    end
    always @(posedge dut.hram_clk)
        for (int h = 0; h < 2; h++)
            if (dut.pkt_valid[h] && dut.pkt_ready[h])
                ring_words[h]++;
    always @(posedge dut.link_clk)
        if (majority(dut.ring_valid))
            link_taken++;

    initial begin
        string path;
        int    rate_fd;
        if ($value$plusargs("rate_log=%s", path)) begin
            rate_fd = $fopen(path, "w");
            if (rate_fd == 0)
                $fatal(1, "top_tb: cannot write %s", path);
            $fwrite(rate_fd, "# us events_a events_b ring_words_a ring_words_b link_words ring_level\n");
            wait (origin > 0.0);
            $fwrite(rate_fd, "# origin %0.0f ns\n", origin);
            forever begin
                $fwrite(rate_fd, "%0.0f %0d %0d %0d %0d %0d %0d\n", ($realtime - origin) / 1000.0,
                        events_taken[0], events_taken[1], ring_words[0], ring_words[1], link_taken,
                        dut.u_ring.level);
                $fflush(rate_fd);
                #10000;
            end
        end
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
            listed[domain_bit(domain)]++;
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
    int error_at [2][int][$];
    int injected = 0;
    event inject_now [2];
    int inject_class [2][$];
    int inject_block [2][$];
    int inject_addr [2][$];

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
            error_at[e[0]][e[3]].push_back(error_head.size());
            error_head.push_back(e[0]);
            error_x.push_back(e[1]);
            error_group.push_back(e[2]);
            error_token.push_back(e[3]);
        end
        $fclose(fd);
    endtask

    // Several errors can fall on one token. They are listed for the cycle
    // and each block's process flips those of its own RAM.
    genvar head, word_class, word_block;
    generate
        for (head = 0; head < 2; head = head + 1) begin : g_errors
            int taken = 0;
            always @(posedge dut.core_clk) begin
                if (majority(dut.g_head[head].rx_valid))
                    taken++;
                inject_class[head].delete();
                inject_block[head].delete();
                inject_addr[head].delete();
                if (error_at[head].exists(taken)) begin
                    foreach (error_at[head][taken][n]) begin
                        int k;
                        k = error_at[head][taken][n];
                        inject_class[head].push_back((error_x[k] % 5) + 5 * (error_group[k] % 2));
                        inject_block[head].push_back(error_group[k] / 16);
                        inject_addr[head].push_back(((error_group[k] / 2) % 8) * 64 + error_x[k] / 5);
                    end
                    error_at[head].delete(taken);
                    -> inject_now[head];
                end
            end
            for (word_class = 0; word_class < 10; word_class = word_class + 1) begin : g_class
                for (word_block = 0; word_block < 5; word_block = word_block + 1) begin : g_block
                    always @(inject_now[head])
                        foreach (inject_addr[head][n])
                            if (inject_class[head][n] == word_class && inject_block[head][n] == word_block) begin
                                dut.g_head[head].u_filt.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr[head][n]][2]  ^= 1'b1;
                                dut.g_head[head].u_filt.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr[head][n]][17] ^= 1'b1;
                                injected++;
                            end
                end
            end
        end
    endgenerate

    // head A's uncorrectable filter reports, with the core cycle of each
    longint core_cycles = 0;
    always @(posedge dut.core_clk) begin
        core_cycles++;
        if (dut.err_valid[2] && dut.err_type[2] == 2'd2)
            $display("top_tb: head a filter report RAM %0d address %0d at core cycle %0d",
                     dut.err_ram[2], dut.err_addr[2], core_cycles);
    end

    // cycles in which a filter's sweep waited for the report queue, and the
    // queue's highest level
    int paused [2];
    int queue_peak = 0;
    int filter_peak [2];
    always @(posedge dut.core_clk) begin
        if (int'(dut.g_head[0].u_filt.queue_level) > filter_peak[0])
            filter_peak[0] = int'(dut.g_head[0].u_filt.queue_level);
        if (int'(dut.g_head[1].u_filt.queue_level) > filter_peak[1])
            filter_peak[1] = int'(dut.g_head[1].u_filt.queue_level);
        if (dut.g_head[0].u_filt.pause) paused[0]++;
        if (dut.g_head[1].u_filt.pause) paused[1]++;
        if (int'(dut.u_host.u_telem.queue_level) > queue_peak)
            queue_peak = int'(dut.u_host.u_telem.queue_level);
    end

    // ------------------------------------------------------------------------
    // Uplink reads whose responses the frame check expects
    // ------------------------------------------------------------------------
    // reads.expected: <uplink sequence> <address> <data> <1 answered, 0 lost>
    // and an optional mask of the data bits compared
    int reads_fd = 0;

    task automatic expect_read(input int sequence_number, input int address, input bit answered);
        $fwrite(reads_fd, "%0d %0d %0d %0d\n", sequence_number & 8'hff, address,
                (address == 0) ? 32'h45535031 : -1, answered);
    endtask

    task automatic send_read_value(input int address, input int data);
        u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h02, 16'(address), 32'd0));
        $fwrite(reads_fd, "%0d %0d %0d 1\n", reset_sequence & 8'hff, address, data);
        reset_sequence++;
    endtask

    // only the bits of mask are compared
    task automatic send_read_field(input int address, input bit [31:0] data, input bit [31:0] mask);
        u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h02, 16'(address), 32'd0));
        $fwrite(reads_fd, "%0d %0d %0d 1 %0d\n", reset_sequence & 8'hff, address, data & mask, mask);
        reset_sequence++;
    endtask

    task automatic send_read(input realtime at, input bit answered);
        u_uplink.queue(at, u_uplink.build(8'(reset_sequence), 8'h02, 16'h0000, 32'd0));
        expect_read(reset_sequence, 0, answered);
        reset_sequence++;
    endtask

    // ------------------------------------------------------------------------
    // Telemetry values that the frame check expects
    // ------------------------------------------------------------------------
    // telemetry.expected, link cycles as in tb_origin.txt:
    //   every <from> <to> <register> <value>  every frame starting in between
    //   first <cycle> <register> <value>      the first frame from that cycle
    //   lost <head> <packets>                 DROP_RESET after a core reset
    int  telemetry_fd    = 0;
    int  telem_period    = -1;
    int  loss_poll_ns    = 0;
    int  up_status_count = 0;
    bit  poll_done       = 1'b0;
    int  sequences_busy  = 0;

    // +telem_period=<n> sets TELEM_PERIOD at the case origin
    task automatic write_telem_period(input int period);
        u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h01, 16'h0008, 32'(period)));
        reset_sequence++;
    endtask

    // +loss_poll_ns=<ns> reads RESET_LOSS_A and RESET_LOSS_B in turn at that
    // spacing until the link has drained. No domain is reset, so both reads
    // and every telemetry frame of the run must show zero.
    initial begin
        int turn = 0;
        wait (origin > 0.0);
        if (loss_poll_ns > 0) begin
            sequences_busy++;
            while (!poll_done) begin
                send_read_value(turn ? 16'h002C : 16'h0028, 0);
                turn = 1 - turn;
                #(loss_poll_ns);
            end
            sequences_busy--;
        end
    end

    // +up_status_resets=<n> sends that many up domain reset frames, each
    // with its own sequence number, and the first telemetry frame that
    // starts 15 us after each must carry it in STATUS 15:8. Before frame k
    // the uplink clock is stretched so that one rising edge falls 5k ns after
    // an oscillator rising edge, and the frame starts at the next falling
    // edge, so the last bits of the eight frames sweep the oscillator period.
    // The frames are 30 us plus 1 to 3 us apart, which also moves them
    // against the core clock.
    real up_status_gap_us [8] = '{1.0, 2.3, 1.6, 2.9, 1.2, 2.6, 1.9, 2.2};

    initial begin
        int      sent;
        realtime osc_edge;
        real     shift;
        wait (origin > 0.0);
        if (up_status_count > 0) begin
            sequences_busy++;
            #(20000.0);
            for (int k = 0; k < up_status_count; k++) begin
                wait (u_uplink.pending.size() == 0);
                @(posedge osc_clk);
                osc_edge = $realtime;
                @(posedge ul_clk);
                shift = 5.0 * (k % 8) - ($realtime - osc_edge) - 20.0;
                while (shift < 0.0)
                    shift += 40.0;
                u_uplink.stretch(shift);
                @(posedge ul_clk);
                $display("%t top_tb: uplink edge %0.1f ns after the oscillator edge", $realtime,
                         $realtime - osc_edge - 40.0 * $floor(($realtime - osc_edge) / 40.0));
                sent = ul_frames;
                u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h03, 16'h0000, 32'h20));
                wait (ul_frames == sent + 1);
                $fwrite(telemetry_fd, "first %0d STATUS[15:8] %0d\n", dl_cycles + 1500, reset_sequence & 8'hff);
                $display("%t top_tb: up reset frame %0d sent", $realtime, reset_sequence & 8'hff);
                reset_sequence++;
                #((30.0 + up_status_gap_us[k % 8]) * 1000.0);
            end
            sequences_busy--;
        end
    end

    // +up_backlog_reads=<n> sends n reads of ID back to back from case time
    // +up_backlog_us, then a write of TELEM_PERIOD = 3 and an up reset frame.
    // The case's events congest the downlink, so the read responses fill the
    // telemetry FIFO and the later reads wait in the command FIFO, where the
    // reset frame finds them. Every read must still be answered. Once the
    // link has drained, STATUS 15:8 must show the reset frame's sequence
    // number and TELEM_PERIOD must read 3. The run fails if fewer than
    // +up_backlog_waiting commands (8 by default) wait in the command FIFO
    // at the frame's end, or if a frame was dropped before it, because the
    // case would then no longer test the backlog.
    int      up_backlog_reads = 0;
    int      up_backlog_us    = 60;
    int      backlog_waiting  = 8;
    int      reads_taken      = 0;
    realtime link_busy_at     = 0.0;

    always @(posedge dut.core_clk)
        if (dut.u_host.u_telem.cmd_fire && dut.u_host.u_telem.cmd_is_read)
            reads_taken++;
    always @(posedge dl_clk)
        if (dl_d != 2'b00)
            link_busy_at = $realtime;

    // Commands written into the command FIFO and not yet taken by the core,
    // counted at its two ports. The FIFO's level counts only its RAM, while
    // up to eight more words wait in its read stages and output queue. The
    // case has no core reset, which would empty the FIFO.
    int cmd_written = 0;
    int cmd_popped  = 0;
    always @(posedge dut.u_host.u_cmd_fifo.wclk)
        if (dut.u_host.u_cmd_fifo.w_valid && dut.u_host.u_cmd_fifo.w_ready)
            cmd_written++;
    always @(posedge dut.u_host.u_cmd_fifo.rclk)
        if (dut.u_host.u_cmd_fifo.r_valid && dut.u_host.u_cmd_fifo.r_ready)
            cmd_popped++;
    function automatic int commands_waiting();
        return cmd_written - cmd_popped;
    endfunction

    initial begin
        int sent, taken, waiting, reset_number;
        wait (origin > 0.0);
        if (up_backlog_reads > 0) begin
            sequences_busy++;
            #(origin + up_backlog_us * 1000.0 - $realtime);
            wait (u_uplink.pending.size() == 0);
            sent  = ul_frames;
            taken = reads_taken;
            for (int k = 0; k < up_backlog_reads; k++)
                send_read(0.0, 1'b1);
            u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h01, 16'h0008, 32'd3));
            reset_sequence++;
            reset_number = reset_sequence & 8'hff;
            u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h03, 16'h0000, 32'h20));
            reset_sequence++;

            // backlog once the reset frame is written into the command FIFO
            wait (ul_frames >= sent + up_backlog_reads + 2);
            repeat (2) @(posedge ul_clk);
            waiting = commands_waiting();
            $display("%t top_tb: up reset frame %0d written after %0d reads, %0d of them executed, %0d commands waiting in the command FIFO (%0d in its RAM), %0d held by the core, telemetry FIFO level %0d, UP_BAD %0d",
                     $realtime, reset_number, up_backlog_reads, reads_taken - taken, waiting,
                     dut.u_host.cmd_level, dut.u_host.u_telem.held, dut.u_host.tel_level, dut.u_host.up_bad_up);
            if ((dut.u_host.up_bad_up != 0) ^ fault_check)
                fail($sformatf("%0d uplink frames dropped before the up reset frame ended", dut.u_host.up_bad_up));
            if ((waiting < backlog_waiting) ^ fault_check)
                fail($sformatf("%0d commands in the command FIFO at the up reset frame's end, at least %0d needed",
                               waiting, backlog_waiting));
            wait (majority(dut.up_rst));
            $display("%t top_tb: up reset asserted, %0d commands waiting in the command FIFO, %0d reads executed", $realtime,
                     commands_waiting(), reads_taken - taken);

            // drained: the link idle for 20 us after the sensors are done
            wait (ha_done && hb_done);
            while ($realtime - link_busy_at < 20000.0)
                #1000;
            $display("%t top_tb: link drained, %0d reads executed", $realtime, reads_taken - taken);
            send_read_field(16'h0004, reset_number << 8, 32'h0000ff00);
            send_read_field(16'h0008, 3, 32'hffffffff);
            wait (u_uplink.pending.size() == 0);
            #(20000.0);
            sequences_busy--;
        end
    end

    // The up reset is forced while a read frame is partly in, at bit 24 of
    // the first and 40 bits further at each later one, so that frame must
    // get no response. The read queued once the reset ends starts in the
    // first up cycle and must be answered.
    int cut_bits = 24;

    task automatic up_reset_hook();
        cut_bits = 24 + (40 * listed_up_done) % 72;
        listed_up_done++;
        send_read($realtime, 1'b0);
        @(posedge ul_clk);
        #(20.0 * cut_bits);
        force dut.req_up = 3'b111;
        note_place(5, "up", cut_bits, 0);
        #(up_hold_ns);
        release dut.req_up;
        wait (majority(dut.up_rst));
        wait (!majority(dut.up_rst));
        send_read(0.0, 1'b1);
        $display("%t top_tb: up reset released, read queued for the first cycle", $realtime);
    endtask

    // +board_reset_ns=<case time> pulls reset_n low for board_hold_ns at that
    // time. The model has no board reset, so the case lists core, hram and
    // link resets at the same time, which the board reset performs together
    // with the rx, up and oscillator domains. Those entries are not sent as
    // uplink frames. Once every domain is out of reset, an uplink read starts
    // in the first up cycle and must be answered.
    longint board_reset_ns = -1;
    int     board_hold_ns  = 1000;
    bit     board_active   = 1'b0;
    bit     board_done     = 1'b0;

    task automatic board_reset();
        board_active = 1'b1;
        $display("%t top_tb: board reset", $realtime);
        reset_n = 1'b0;
        #(board_hold_ns);
        reset_n = 1'b1;
        wait (!majority(dut.core_rst) && !majority(dut.hram_rst) && !majority(dut.link_rst)
              && !majority(dut.up_rst));
        @(posedge ul_clk);
        send_read(0.0, 1'b1);
        $display("%t top_tb: board reset released in every domain, read queued for the first up cycle",
                 $realtime);
        board_active = 1'b0;
        board_done   = 1'b1;
    endtask

    task automatic play_resets();
        foreach (resets[i]) begin
            realtime at = origin + resets[i].at;
            if (at > $realtime)
                #(at - $realtime);
            if (resets[i].at == board_reset_ns) begin
                if (!board_done && !board_active)
                    board_reset();
                continue;
            end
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

    // ------------------------------------------------------------------------
    // Counter RAM upsets under a register read
    // ------------------------------------------------------------------------
    // +count_port_flips=<n> reads head A ACCEPTED, one read at a time from
    // case time +count_port_us, and flips one bit of its counter RAM word
    // under a waiting read until n reads have taken a flip, giving up after
    // 4n reads. The read port and the pass must then report the word once
    // each. Every flip is listed in port_flips.txt with the core time in us,
    // for check_frames.py, and its read is expected to return the word's
    // value from before the flip.
    //
    // The flip lands at the falling edge of the cycle in which addr_held is
    // 3'b001. The port takes the word at the next rising edge, rd_data at the
    // second, and the third latches the response at cmd_fire, provided no
    // status frame is due or under way and no response waits. The pass
    // writes the word back 3 cycles after its visit and visits it again 22
    // cycles after that write, so the flip is made only within 21 cycles of
    // the write, when the port takes the word no later than the next visit.
    // A flip 22 to 24 cycles after the write would fall between that visit
    // and its write-back, which repairs the word without a report.
    localparam bit [15:0] PORT_ADDRESS = 16'h0140;
    localparam bit [4:0]  PORT_SLOT    = {PORT_ADDRESS[9], PORT_ADDRESS[5:2]};
    localparam int        PORT_WINDOW  = 21;

    // data, check and parity bits in turn
    int port_bits [8] = '{3, 33, 20, 38, 31, 35, 11, 37};

    int          port_flips_asked = 0;
    int          port_us          = 100;
    int          port_gap_ns      = 10000;
    int          port_flips       = 0;
    int          port_reads       = 0;
    int          port_fd          = 0;
    int          port_sequence    = 0;
    int          port_edges       = 0;
    int          port_since_write = 1000;
    bit          port_armed       = 1'b0;
    bit          port_flipped     = 1'b0;
    logic [31:0] port_value       = 32'd0;

    always @(posedge dut.core_clk) begin
        if (dut.u_host.u_regs.u_count.write_en && dut.u_host.u_regs.u_count.write_slot == PORT_SLOT)
            port_since_write = 0;
        else
            port_since_write++;
        port_edges++;

        // the armed read taken
        if (port_armed && dut.u_host.u_telem.cmd_fire && dut.u_host.u_telem.cmd_is_read
                && dut.u_host.u_telem.cmd_seq == 8'(port_sequence)) begin
            port_armed = 1'b0;
            if (port_flipped && ((port_edges != 3) ^ fault_check))
                fail($sformatf("read %0d taken %0d core edges after its flip, 3 expected",
                               port_sequence & 8'hff, port_edges));
        end
    end

    always @(negedge dut.core_clk)
        if (port_armed && !port_flipped && dut.u_host.u_telem.held && dut.u_host.u_telem.cmd_is_read
                && dut.u_host.u_telem.cmd_seq == 8'(port_sequence)
                && dut.u_host.u_telem.rd_addr == PORT_ADDRESS && dut.u_host.u_telem.addr_held == 3'b001
                && !dut.u_host.u_telem.read_pending && !dut.u_host.u_telem.status_due
                && !dut.u_host.u_telem.status_busy && !dut.u_host.u_telem.status_seen
                && port_since_write <= PORT_WINDOW) begin
            int flipped_bit;
            flipped_bit  = port_bits[port_flips % 8];
            port_value   = dut.u_host.u_regs.u_count.store[PORT_SLOT][31:0];
            dut.u_host.u_regs.u_count.store[PORT_SLOT][flipped_bit] <=
                !dut.u_host.u_regs.u_count.store[PORT_SLOT][flipped_bit];
            port_flipped = 1'b1;
            port_edges   = 0;
            port_flips++;
            $fwrite(port_fd, "%0d %0d %0d %0d %0d %0d\n", dut.u_host.u_telem.now_us, port_sequence & 8'hff,
                    PORT_SLOT, flipped_bit, port_value, port_since_write);
            $fflush(port_fd);
        end

    initial begin
        wait (origin > 0.0);
        if (port_flips_asked > 0) begin
            sequences_busy++;
            port_fd = $fopen({folder, "/port_flips.txt"}, "w");
            if (port_fd == 0)
                $fatal(1, "top_tb: cannot write %s/port_flips.txt", folder);
            $fwrite(port_fd, "# core us, read sequence, slot, bit, value, cycles since the pass wrote the word\n");
            #(origin + port_us * 1000.0 - $realtime);
            while (port_flips < port_flips_asked && port_reads < 4 * port_flips_asked) begin
                wait (u_uplink.pending.size() == 0);
                port_sequence = reset_sequence;
                port_flipped  = 1'b0;
                port_armed    = 1'b1;
                u_uplink.queue(0.0, u_uplink.build(8'(reset_sequence), 8'h02, PORT_ADDRESS, 32'd0));
                reset_sequence++;
                port_reads++;
                wait (!port_armed);
                if (port_flipped)
                    $fwrite(reads_fd, "%0d %0d %0d 1\n", port_sequence & 8'hff, PORT_ADDRESS, port_value);
                else
                    $fwrite(reads_fd, "%0d %0d -1 1\n", port_sequence & 8'hff, PORT_ADDRESS);
                #(port_gap_ns);
            end
            $display("%t top_tb: %0d counter RAM flips in %0d reads of %04h", $realtime, port_flips,
                     port_reads, PORT_ADDRESS);
            sequences_busy--;
        end
    end

    // ------------------------------------------------------------------------
    // Open packets, for the place of each reset inside the traffic
    // ------------------------------------------------------------------------
    // Coded events of each head's open packet, and words of the packet in
    // flight at the packet FIFO and at the framer, whose crossing buffer
    // holds words that have left the link FIFO.
    int open_events [2] = '{0, 0};
    int pkt_words   [2] = '{0, 0};
    int link_words      = 0;

    // The core reset clears the coders asynchronously, so the count is held
    // from the last cycle before it.
    always @(posedge dut.core_clk)
        if (!majority(dut.core_rst)) begin
            open_events[0] = dut.g_head[0].u_coder.open ? dut.g_head[0].u_coder.events : 0;
            open_events[1] = dut.g_head[1].u_coder.open ? dut.g_head[1].u_coder.events : 0;
        end

    always @(posedge dut.hram_clk)
        for (int h = 0; h < 2; h++)
            if (dut.pkt_valid[h] && dut.pkt_ready[h])
                pkt_words[h] = dut.pkt_data[h][59] ? 0 : pkt_words[h] + 1;

    // words the coders have written of the packet they are copying; with
    // +copy_log=<file> every copy start is listed in ns from the case origin
    int copy_words [2] = '{0, 0};
    int copy_fd = 0;
    always @(posedge dut.core_clk)
        for (int h = 0; h < 2; h++)
            if (h == 0 ? dut.g_head[0].u_intake.write : dut.g_head[1].u_intake.write) begin
                logic [60:0] word;
                word = (h == 0) ? dut.g_head[0].u_intake.in_data : dut.g_head[1].u_intake.in_data;
                copy_words[h] = word[59] ? 0 : copy_words[h] + 1;
                if (word[60] && copy_fd != 0)
                    $fwrite(copy_fd, "%0d %0.0f\n", h, $realtime - origin);
            end

    // with +link_log=<file> the first and last word of every packet the
    // host takes are listed in ns from the case origin
    int link_fd = 0;
    always @(posedge dut.link_clk)
        if (dut.u_host.packet_valid && dut.u_host.packet_ready) begin
            if (link_fd != 0 && (link_words == 0 || dut.u_host.packet_data[59]))
                $fwrite(link_fd, "%s %0.0f\n", dut.u_host.packet_data[59] ? "last" : "first", $realtime - origin);
            link_words = dut.u_host.packet_data[59] ? 0 : link_words + 1;
        end

    task automatic note_place(input int domain, input string name, input int a, input int b);
        if (a > 0 || b > 0)
            in_packet[domain]++;
        $display("%t top_tb: %s reset asserted %0.0f ns after the origin, packet position %0d and %0d",
                 $realtime, name, $realtime - origin, a, b);
    endtask

    // ------------------------------------------------------------------------
    // First cycle after each reset
    // ------------------------------------------------------------------------
    // Every release is met by an access on the ports behind the domain, and
    // its result is checked: rx (a word on the lanes, then JOIN first), core
    // (words on both heads' lanes, JOIN first on both, and an uplink read
    // started in that cycle), hram (a packet waiting in the coder's FIFO
    // when the ring opens, the first word taken a packet start), link (the
    // first link FIFO words taken are packet starts) and up (a read started
    // in that cycle).
    int  join_wait_ns = 8000;
    int  lost_set_ns  = 3000;
    int  lost_clear_ns = 4000;
    bit  await_join [2] = '{1'b0, 1'b0};
    bit  join_late [2]  = '{1'b0, 1'b0};
    realtime join_due [2];

    // A domain is in reset when two of its three synchronizers say so; one
    // upset copy is masked by the design and must not look like a reset.
    function automatic bit majority(input logic [2:0] bits);
        return (bits[0] & bits[1]) | (bits[1] & bits[2]) | (bits[0] & bits[2]);
    endfunction

    task automatic fail(input string text);
        errors++;
        $display("%t top_tb: ERROR %s", $realtime, text);
    endtask

    function automatic bit lanes_running(input int h);
        return sensors_on && (h == 0 ? !u_head_a.stopped : !u_head_b.stopped);
    endfunction

    task automatic expect_join(input int h, input string why);
        await_join[h] = 1'b1;
        join_due[h]   = $realtime + join_wait_ns;
        $display("%t top_tb: %s, head %s JOIN expected first", $realtime, why, h ? "b" : "a");
    endtask

    // receivers
    genvar rx_head;
    generate
        for (rx_head = 0; rx_head < 2; rx_head = rx_head + 1) begin : g_rx_release
            reg in_reset = 1'b0;
            reg was_up   = 1'b0;
            always @(posedge dut.g_head[rx_head].u_rx.rx_clk) begin
                if (!in_reset && majority(dut.g_head[rx_head].u_rx.u_link.rx_rst) && was_up)
                    note_place(rx_head, rx_head ? "rx_b" : "rx_a", open_events[rx_head], 0);
                if (in_reset && !majority(dut.g_head[rx_head].u_rx.u_link.rx_rst)) begin
                    was_up = 1'b1;
                    if (!lanes_running(rx_head) ^ fault_check)
                        fail($sformatf("rx_%s released with no word on the lanes", rx_head ? "b" : "a"));
                    if (origin > 0.0)
                        expect_join(rx_head, $sformatf("rx_%s reset ended", rx_head ? "b" : "a"));
                end
                in_reset <= majority(dut.g_head[rx_head].u_rx.u_link.rx_rst);

                // first token written into the rx FIFO after the release; a
                // late JOIN is reported once and still checked for its kind
                if (await_join[rx_head] && !join_late[rx_head] && $realtime > join_due[rx_head]) begin
                    join_late[rx_head] = 1'b1;
                    fail($sformatf("head %s: no JOIN within %0d ns of its release", rx_head ? "b" : "a",
                                   join_wait_ns));
                end
                if (await_join[rx_head] && dut.g_head[rx_head].u_rx.u_link.tok_valid
                        && dut.g_head[rx_head].u_rx.u_link.u_fifo.w_ready) begin
                    await_join[rx_head] = 1'b0;
                    join_late[rx_head]  = 1'b0;
                    if ((dut.g_head[rx_head].u_rx.u_link.tok_data[43:38] != 6'b110110) ^ fault_check)
                        fail($sformatf("head %s wrote token kind %b first after its release", rx_head ? "b" : "a",
                                       dut.g_head[rx_head].u_rx.u_link.tok_data[43:38]));
                    else
                        $display("%t top_tb: head %s JOIN written %0.0f ns after the release", $realtime,
                                 rx_head ? "b" : "a", $realtime - join_due[rx_head] + join_wait_ns);
                end
            end
        end
    endgenerate

    // core
    reg core_in_reset = 1'b0;
    always @(posedge dut.core_clk) begin
        if (!core_in_reset && majority(dut.core_rst) && origin > 0.0) begin
            note_place(2, "core", open_events[0], open_events[1]);
            if (drop_reset_check)
                for (int h = 0; h < 2; h++)
                    $fwrite(telemetry_fd, "lost %0d %0d\n", h, packets_out[h]);
        end
        if (core_in_reset && !majority(dut.core_rst) && origin > 0.0) begin
            for (int h = 0; h < 2; h++) begin
                if (!lanes_running(h) ^ fault_check)
                    fail($sformatf("core released with no word on head %s's lanes", h ? "b" : "a"));
                expect_join(h, "core reset ended");
            end
            if (!board_active)
                send_read(0.0, 1'b1);
        end
        core_in_reset <= majority(dut.core_rst);
    end

    // hram: the packet FIFOs open with the ring after training
    reg  hram_in_reset = 1'b0;
    reg  hram_opening  = 1'b0;
    bit  hram_first [2] = '{1'b0, 1'b0};
    always @(posedge dut.hram_clk) begin
        if (!hram_in_reset && majority(dut.hram_rst) && origin > 0.0)
            note_place(3, "hram", copy_words[0] + pkt_words[0], copy_words[1] + pkt_words[1]);
        if (hram_in_reset && !majority(dut.hram_rst) && origin > 0.0) begin
            hram_opening = 1'b1;
            $display("%t top_tb: hram reset ended, packet FIFO valid %b", $realtime, dut.pkt_valid);
        end
        if (hram_opening && dut.u_ring.trained) begin
            hram_opening = 1'b0;
            if ((dut.pkt_valid == 2'b00) ^ fault_check)
                fail("ring opened after the hram reset with no packet waiting in either coder FIFO");
            else
                $display("%t top_tb: ring open after the hram reset, packet FIFO valid %b", $realtime, dut.pkt_valid);
            hram_first = '{1'b1, 1'b1};
        end
        for (int h = 0; h < 2; h++)
            if (hram_first[h] && dut.pkt_valid[h] && dut.pkt_ready[h]) begin
                hram_first[h] = 1'b0;
                if (!dut.pkt_data[h][60] ^ fault_check)
                    fail($sformatf("first packet word of head %s after the hram reset is not a packet start",
                                   h ? "b" : "a"));
            end
        hram_in_reset <= majority(dut.hram_rst);
    end

    // link
    reg link_in_reset = 1'b0;
    bit link_first = 1'b0, telem_first = 1'b0;
    always @(posedge dut.link_clk) begin
        if (!link_in_reset && majority(dut.link_rst) && origin > 0.0)
            note_place(4, "link", link_words, dut.u_host.packet_valid);
        if (link_in_reset && !majority(dut.link_rst) && origin > 0.0) begin
            link_first  = 1'b1;
            telem_first = 1'b1;
            $display("%t top_tb: link reset ended, link FIFO valid %b", $realtime, dut.u_ring.lfifo_valid);
        end
        if (link_first && dut.u_ring.lfifo_valid && dut.u_ring.lfifo_ready) begin
            link_first = 1'b0;
            if (!dut.u_ring.lfifo_data[60] ^ fault_check)
                fail("first link FIFO word after the link reset is not a packet start");
            else
                $display("%t top_tb: first link FIFO word after the link reset starts a packet", $realtime);
        end
        if (telem_first && dut.u_host.tel_valid && dut.u_host.tel_ready) begin
            telem_first = 1'b0;
            if (!dut.u_host.tel_data[60] ^ fault_check)
                fail("first telemetry FIFO word after the link reset is not a packet start");
        end
        link_in_reset <= majority(dut.link_rst);
    end

    // ------------------------------------------------------------------------
    // Clock loss: lost flag set, cleared after the next time words
    // ------------------------------------------------------------------------
    wire [1:0] head_stopped = {u_head_b.stopped, u_head_a.stopped};
    wire [1:0] head_loss    = {u_head_b.stop_length >= 64, u_head_a.stop_length >= 64};
    int        head_words [2];
    always @* begin
        head_words[0] = ha_words;
        head_words[1] = hb_words;
    end

    // Waits here poll every 10 ns rather than fork a timer, which keeps the
    // watchers simple loops.
    task automatic wait_joined(input int h, input bit value, input realtime limit);
        while (dut.joined[h] !== value && $realtime < limit)
            #10;
    endtask

    task automatic watch_clock_loss(input int h);
        string   name, other_name;
        realtime began, back;
        int      words_back;
        bit      other;
        name       = h ? "b" : "a";
        other_name = h ? "a" : "b";
        forever begin
            while (!head_stopped[h])
                #10;
            if (!head_loss[h]) begin
                while (head_stopped[h])
                    #10;
                continue;
            end
            began = $realtime;
            other = dut.joined[1 - h];
            wait_joined(h, 1'b0, began + lost_set_ns);
            if ((dut.joined[h] !== 1'b0) ^ fault_check)
                fail($sformatf("head %s still joined %0d ns after its clock stopped", name, lost_set_ns));
            else
                $display("%t top_tb: head %s lost flag set %0.0f ns after its clock stopped", $realtime,
                         name, $realtime - began);
            while (head_stopped[h] && dut.joined[h] !== 1'b1)
                #10;
            if ((dut.joined[h] === 1'b1) ^ fault_check)
                fail($sformatf("head %s joined again while its clock was stopped", name));
            while (head_stopped[h])
                #10;
            back       = $realtime;
            words_back = head_words[h];
            wait_joined(h, 1'b1, back + lost_clear_ns);
            if ((dut.joined[h] !== 1'b1) ^ fault_check)
                fail($sformatf("head %s lost flag still set %0d ns after its clock returned", name,
                               lost_clear_ns));
            if (dut.joined[h] === 1'b1 && ((head_words[h] - words_back < 2) ^ fault_check))
                fail($sformatf("head %s lost flag cleared before a time word was confirmed", name));
            else if (dut.joined[h] === 1'b1)
                $display("%t top_tb: head %s lost flag cleared %0.0f ns and %0d words after its clock returned",
                         $realtime, name, $realtime - back, head_words[h] - words_back);
            if (other && ((dut.joined[1 - h] !== 1'b1 || other_drops[1 - h] != 0) ^ fault_check))
                fail($sformatf("head %s left joined while head %s's clock was stopped", other_name, name));
        end
    endtask

    // the other head must stay joined through the whole loss
    always @(negedge dut.joined[0])
        if (u_head_b.stopped) other_drops[0]++;
    always @(negedge dut.joined[1])
        if (u_head_a.stopped) other_drops[1]++;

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
        reads_fd = $fopen({folder, "/reads.expected"}, "w");
        if (reads_fd == 0)
            $fatal(1, "top_tb: cannot write %s/reads.expected", folder);
        void'($value$plusargs("fault_check=%d", fault_check));
        if (fault_check)
            join_wait_ns = 0;
        void'($value$plusargs("join_wait_ns=%d", join_wait_ns));
        void'($value$plusargs("lost_set_ns=%d", lost_set_ns));
        void'($value$plusargs("lost_clear_ns=%d", lost_clear_ns));
        void'($value$plusargs("board_reset_ns=%d", board_reset_ns));
        void'($value$plusargs("board_hold_ns=%d", board_hold_ns));
        void'($value$plusargs("telem_period=%d", telem_period));
        void'($value$plusargs("loss_poll_ns=%d", loss_poll_ns));
        void'($value$plusargs("up_status_resets=%d", up_status_count));
        void'($value$plusargs("up_backlog_reads=%d", up_backlog_reads));
        void'($value$plusargs("up_backlog_us=%d", up_backlog_us));
        void'($value$plusargs("up_backlog_waiting=%d", backlog_waiting));
        void'($value$plusargs("count_port_flips=%d", port_flips_asked));
        void'($value$plusargs("count_port_us=%d", port_us));
        void'($value$plusargs("count_port_gap_ns=%d", port_gap_ns));
        resets_between_packets = $test$plusargs("resets_between_packets");
        drop_reset_check       = $test$plusargs("drop_reset_check");
        telemetry_fd = $fopen({folder, "/telemetry.expected"}, "w");
        if (telemetry_fd == 0)
            $fatal(1, "top_tb: cannot write %s/telemetry.expected", folder);

        // Board reset, then wait for the ring's training. The status flags
        // hold their random initial values until the core clock runs and its
        // reset reaches them, and at the first core edges a random snapshot
        // strobe can load them with random flags. The voted core reset can
        // also read high from its random start, so its release must be seen
        // first, and then the flag low before high.
        #500;
        reset_n = 1'b1;
        fork
            begin
                wait (majority(dut.core_rst) === 1'b1);
                wait (majority(dut.core_rst) === 1'b0);
                wait (dut.st_trained === 1'b0);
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
        begin
            int origin_fd;
            origin_fd = $fopen({folder, "/tb_origin.txt"}, "w");
            $fwrite(origin_fd, "%0d\n", dl_cycles);
            $fclose(origin_fd);
            origin_cycles = dl_cycles;
        end
        if ($value$plusargs("copy_log=%s", path))
            copy_fd = $fopen(path, "w");
        if ($value$plusargs("link_log=%s", path))
            link_fd = $fopen(path, "w");
        u_uplink.shift(origin);
        uplink_on  = 1'b1;
        if (telem_period >= 0)
            write_telem_period(telem_period);
        fork
            play_resets();
            watch_clock_loss(0);
            watch_clock_loss(1);
        join_none

        deadline = origin + max_us * 1000.0;
        fork
            begin
                wait (ha_done && hb_done && u_uplink.pending.size() == 0);
                #(drain_us * 1000.0);
                poll_done = 1'b1;
                wait (sequences_busy == 0 && u_uplink.pending.size() == 0);
                // no report lost: ERR_LOST and the filters' loss counts
                if (error_token.size() > 0) begin
                    send_read_value(16'h0030, 0);
                    send_read_value(16'h0314, 0);
                    send_read_value(16'h031C, 0);
                    wait (u_uplink.pending.size() == 0);
                    #(20000.0);
                end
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
        $fclose(reads_fd);
        if (copy_fd != 0)
            $fclose(copy_fd);
        if (link_fd != 0)
            $fclose(link_fd);
        if (port_fd != 0)
            $fclose(port_fd);
        if (loss_poll_ns > 0)
            for (int h = 0; h < 2; h++)
                $fwrite(telemetry_fd, "every %0d %0d RESET_LOSS_%s 0\n", origin_cycles, dl_cycles, h ? "B" : "A");
        $fclose(telemetry_fd);
        for (int d = 0; d < 6; d++)
            if (in_packet[d] < ((resets_between_packets || listed[d] == 0) ? 0 : (listed[d] > 1) ? 2 : 1)
                               + fault_check) begin
                errors++;
                $display("top_tb: ERROR %0d of %0d resets of domain %0d found a packet open", in_packet[d], listed[d], d);
            end
        u_hram.report();
        errors += u_hram.errors;
        if (port_flips_asked > 0 && ((port_flips < port_flips_asked) ^ fault_check)) begin
            errors++;
            $display("top_tb: ERROR %0d counter RAM flips of %0d asked, in %0d reads", port_flips,
                     port_flips_asked, port_reads);
        end
        if (injected != error_token.size() + fault_check) begin
            errors++;
            $display("top_tb: ERROR %0d double-bit errors listed, %0d injected", error_token.size(), injected);
        end
        // on a bad input the pause must last longer than the whole run
        if ($test$plusargs("expect_pause") && paused[0] + paused[1] <= (fault_check ? 32'h7fffffff : 0)) begin
            errors++;
            $display("top_tb: ERROR the sweep never paused for the report queue");
        end
        $display("top_tb: sweep paused for the report queue %0d cycles (head a), %0d (head b), queue peak %0d, filter queue peaks %0d and %0d",
                 paused[0], paused[1], queue_peak, filter_peak[0], filter_peak[1]);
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
