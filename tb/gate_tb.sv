// ============================================================================
// gate_tb.sv
// Smoke test of the synthesized netlist through its pins
// ============================================================================

// The netlist has no hierarchy, so this bench drives and observes the pins
// only, apart from the ring's trained flag (st_trained, a top-level net in
// both the RTL and the netlist). The sequence and the files written follow
// the top-level testbench, so the same model comparison and frame checks
// apply: board reset, training, the case's words and uplink frames, a drain,
// telemetry every 1024 core cycles for the final counters, then an idle
// link. A case with resets or injected errors is refused.

`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module gate_tb;
    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string folder;
    int    max_us       = 20000;
    int    drain_us     = 80;
    int    settle_ns    = 2000;
    int    train_us     = 400;
    int    telemetry_us = 40;
    int    idle_us      = 30;
    real   preroll_ns   = 3000.0;
    int    errors       = 0;
    int    sequence_number = 8'ha0;
    bit    fault_check  = 1'b0;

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
    // Case files
    // ------------------------------------------------------------------------
    function automatic int lines_in(input string path);
        int    fd, count;
        string line, first;
        count = 0;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        while ($fgets(line, fd) > 0) begin
            first = "";
            if ($sscanf(line, "%s", first) == 1 && first != "" && first[0] != "#")
                count++;
        end
        $fclose(fd);
        return count;
    endfunction

    task automatic touch(input string path, input string text);
        int fd;
        fd = $fopen(path, "w");
        if (fd == 0)
            $fatal(1, "gate_tb: cannot write %s", path);
        $fwrite(fd, "%s", text);
        $fclose(fd);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        realtime deadline, origin;

        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "gate_tb: +case=<folder> missing");
        void'($value$plusargs("max_us=%d", max_us));
        void'($value$plusargs("train_us=%d", train_us));
        void'($value$plusargs("fault_check=%d", fault_check));
        if (lines_in({folder, "/resets.cmds"}) != 0 || lines_in({folder, "/errors.cmds"}) != 0)
            $fatal(1, "gate_tb: resets and injected errors need the top-level testbench");

        // the frame check reads these; no register read and no commit is expected
        touch({folder, "/reads.expected"}, "");
        touch({folder, "/telemetry.expected"}, "");
        touch({folder, "/commits.txt"}, "");

        // board reset, then the ring's training, seen low before high
        #500;
        reset_n = 1'b1;
        fork
            begin
                wait (dut.st_trained === 1'b0);
                wait (dut.st_trained === 1'b1);
            end
            #(train_us * 1000.0);
        join_any
        disable fork;
        if (dut.st_trained !== 1'b1) begin
            errors++;
            $display("%t gate_tb: ERROR ring not trained after %0d us", $realtime, train_us);
        end
        $display("%t gate_tb: ring trained", $realtime);
        #(settle_ns);

        // case time origin at the first word, after the clock pre-roll
        sensors_on = 1'b1;
        #(preroll_ns);
        origin = $realtime;
        touch({folder, "/tb_origin.txt"}, $sformatf("%0d\n", dl_cycles));
        u_uplink.shift(origin);
        uplink_on = 1'b1;

        deadline = origin + max_us * 1000.0;
        fork
            begin
                wait (ha_done && hb_done && u_uplink.pending.size() == 0);
                #(drain_us * 1000.0);
                u_uplink.queue(0.0, u_uplink.build(8'(sequence_number), 8'h01, 16'h0008, 32'd1));
                sequence_number++;
                #(telemetry_us * 1000.0);
                u_uplink.queue(0.0, u_uplink.build(8'(sequence_number), 8'h01, 16'h0008, 32'd0));
                sequence_number++;
                #(idle_us * 1000.0);
            end
            begin
                #(deadline - $realtime);
                errors++;
                $display("%t gate_tb: ERROR time-out after %0d us", $realtime, max_us);
            end
        join_any
        disable fork;

        u_downlink.close();
        u_hram.report();
        errors += u_hram.errors;
        if (fault_check)
            errors++;
        $display("gate_tb: %0d + %0d words sent, %0d uplink frames, %0d link cycles", ha_words, hb_words,
                 ul_frames, dl_cycles);
        touch({folder, "/tb_status.txt"}, $sformatf("%s %0d\n", (errors == 0) ? "pass" : "fail", errors));
        $display("gate_tb: %s, %0d errors", (errors == 0) ? "pass" : "fail", errors);
        $finish;
    end
endmodule
