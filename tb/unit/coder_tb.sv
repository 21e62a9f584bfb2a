// ============================================================================
// coder_tb.sv
// Coder testbench from tokens to packet bytes
// ============================================================================

// Tokens enter one per core cycle (or with random gaps). Packet FIFO words
// are read on an unrelated hram clock with random ready and reassembled into
// one line of hex bytes per packet. Plusargs: +in, +out, +gap_pct, +seed,
// +ready_pct, +inject_every=N (a copy of every Nth token with one port bit
// flipped goes ahead of it, and the coder must drop and count it), +flags
// (one copy of the input valid and of the commit done flag upset in every
// cycle) and +word_flags (one copy of the packet word valid and one of the
// intake's input valid upset in every cycle from the first packet word on).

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

module coder_tb #(
    parameter HEAD = 0
);
    reg clk = 1'b0, hram_clk = 1'b0;
    always #5.55 clk = ~clk;
    always #5 hram_clk = ~hram_clk;

    reg [2:0] rst = 3'b111, hram_rst = 3'b111;

    string in_path, out_path;
    int    gap_pct   = 0;
    int    ready_pct = 100;
    int    seed      = 1;
    int    errors    = 0;

`include "tok_load.svh"

    // +pace=N spaces tokens by N cycles per us of sensor time, up to 5000
    int pace = 0;
    function automatic int pace_gap(input logic [19:0] earlier, input logic [19:0] later);
        int cycles;
        cycles = int'(20'(later - earlier)) * pace;
        return (cycles > 5000) ? 5000 : cycles;
    endfunction

    reg         in_valid = 1'b0, in_pol = 1'b0;
    reg  [5:0]  in_kind  = 6'd0;
    reg  [1:0]  in_check = 2'd0;
    reg  [19:0] in_time  = 20'd0;
    reg  [8:0]  in_x     = 9'd0;
    reg  [7:0]  in_y     = 8'd0;
    logic [2:0] in_upset = 3'b000;
    bit         flags    = 1'b0;
    bit         word_flags = 1'b0;
    int         flag_cycle = 0;
    int         word_flag_cycle = 0;

    wire        cnt_coded, cnt_packets, cnt_token;
    wire [2:0]  done_copies;
    wire [15:0] drop_full_add, drop_reset_add;
    wire        pkt_valid, pkt_up;
    reg         pkt_ready = 1'b0;
    wire [60:0] pkt_data;
    wire [2:0]  word_valid;
    wire        fifo_up, report_request, report_seen;
    wire [60:0] word_data;
    wire [10:0] fifo_level;
    wire [15:0] fifo_loss_add;
    wire [7:0]  report_ram;
    wire [15:0] report_addr;
    wire [1:0]  report_type;
    wire        err_valid;
    wire [7:0]  err_ram;
    wire [15:0] err_addr;
    wire [1:0]  err_type;

    coder #(.HEAD(HEAD)) dut (
        .clk(clk), .rst(rst), .brst(rst),
        .in_valid({3{in_valid}} ^ in_upset), .in_kind(in_kind), .in_time(in_time), .in_x(in_x), .in_y(in_y),
        .in_pol(in_pol), .in_check(in_check),
        .cnt_coded(cnt_coded), .cnt_packets(cnt_packets), .commit_done(done_copies),
        .cnt_drop_token(cnt_token),
        .cnt_drop_full_add(drop_full_add), .cnt_drop_reset_add(drop_reset_add),
        .word_valid(word_valid), .word_data(word_data), .fifo_level(fifo_level), .fifo_up(fifo_up),
        .fifo_loss_add(fifo_loss_add), .fifo_report_request(report_request), .fifo_report_ram(report_ram),
        .fifo_report_addr(report_addr), .fifo_report_type(report_type), .fifo_report_seen(report_seen),
        .err_valid(err_valid), .err_ram(err_ram), .err_addr(err_addr), .err_type(err_type));

    // the packet FIFO that stands beside the ring in the image
    ring_intake_fifo u_intake (
        .core_clk(clk), .core_rst(rst), .core_brst(rst),
        .word_valid(word_valid), .word_data(word_data), .level(fifo_level), .up(fifo_up),
        .loss_add(fifo_loss_add), .report_request(report_request), .report_ram(report_ram),
        .report_addr(report_addr), .report_type(report_type), .report_seen(report_seen),
        .hram_clk(hram_clk), .hram_rst(hram_rst),
        .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_data(pkt_data), .pkt_up(pkt_up));

    // ------------------------------------------------------------------------
    // Boundary flag upsets
    // ------------------------------------------------------------------------
    // With +flags one copy of the input valid, as the rate controller's
    // boundary register would show it, and one flip-flop copy of the commit
    // done flag are upset in every cycle, the copy moving on each cycle. The
    // host side votes the done copies as the image does.
    function automatic bit majority(input logic [2:0] bits);
        return (bits[0] & bits[1]) | (bits[1] & bits[2]) | (bits[0] & bits[2]);
    endfunction

    wire commit_done = majority(done_copies);

    always @(negedge clk)
        in_upset <= (flags && rst == 3'b000) ? 3'b001 << (flag_cycle % 3) : 3'b000;

    always @(posedge clk)
        if (flags && rst == 3'b000) begin
            #2;
            case (flag_cycle % 3)
                0:       dut.u_commit_done.copy1 <= !dut.u_commit_done.copy1;
                1:       dut.u_commit_done.copy2 <= !dut.u_commit_done.copy2;
                default: dut.u_commit_done.copy0 <= !dut.u_commit_done.copy0;
            endcase
            flag_cycle++;
        end

    // Packet word upsets start with the first word the coder sends and go on
    // to the end of the run. The coder's copy and the intake's copy move on
    // each cycle and are never the same index.
    bit word_window = 1'b0;
    always @(posedge clk)
        if (word_flags && rst == 3'b000 && (word_window || dut.fw_valid)) begin
            word_window = 1'b1;
            #2;
            case (word_flag_cycle % 3)
                0: begin
                    dut.u_word_valid.copy0 <= !dut.u_word_valid.copy0;
                    u_intake.u_in_valid.copy1 <= !u_intake.u_in_valid.copy1;
                end
                1: begin
                    dut.u_word_valid.copy1 <= !dut.u_word_valid.copy1;
                    u_intake.u_in_valid.copy2 <= !u_intake.u_in_valid.copy2;
                end
                default: begin
                    dut.u_word_valid.copy2 <= !dut.u_word_valid.copy2;
                    u_intake.u_in_valid.copy0 <= !u_intake.u_in_valid.copy0;
                end
            endcase
            word_flag_cycle++;
        end

    // ------------------------------------------------------------------------
    // Packet reassembly on the hram side
    // ------------------------------------------------------------------------
    int    out_fd;
    int    packets = 0, coded = 0, closed = 0, commits_in = 0, commits_done = 0, drops = 0;
    int    token_drops = 0, inserted = 0, inject_every = 0, marks_flipped = 0;
    int    last_activity = 0, cycle = 0;
    int    words_sent = 0, words_read = 0;
    bit    open = 1'b0;
    string line;

    always @(posedge hram_clk) begin
        cycle++;
        if (pkt_valid && pkt_ready) begin
            int count;
            words_read++;
            count = pkt_data[58:56] + 1;
            if (pkt_data[60]) begin
                if (open) begin
                    errors++;
                    $display("%t coder_tb: ERROR start flag inside an open packet", $realtime);
                end
                open = 1'b1;
                line = "";
            end else if (!open) begin
                errors++;
                $display("%t coder_tb: ERROR word outside a packet", $realtime);
            end
            if (count < 7 && !pkt_data[59]) begin
                errors++;
                $display("%t coder_tb: ERROR short word without end flag", $realtime);
            end
            for (int i = 0; i < count; i++)
                line = {line, $sformatf("%02x", pkt_data[55 - 8 * i -: 8])};
            if (pkt_data[59]) begin
                $fwrite(out_fd, "%s\n", line);
                open = 1'b0;
                packets++;
            end
            last_activity = cycle;
        end
        pkt_ready <= ($urandom % 100) < ready_pct;
    end

    always @(posedge clk) begin
        if (rst == 3'b000) begin
            if (cnt_coded)   coded++;
            if (cnt_packets) closed++;
            if (commit_done) commits_done++;
            if (cnt_token)   token_drops++;
            if (dut.fw_valid) words_sent++;
            drops += drop_full_add;
        end
    end

    initial begin
        if (!$value$plusargs("in=%s", in_path))   $fatal(1, "coder_tb: +in= missing");
        if (!$value$plusargs("out=%s", out_path)) $fatal(1, "coder_tb: +out= missing");
        void'($value$plusargs("gap_pct=%d", gap_pct));
        void'($value$plusargs("pace=%d", pace));
        void'($value$plusargs("ready_pct=%d", ready_pct));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("inject_every=%d", inject_every));
        flags = $test$plusargs("flags");
        word_flags = $test$plusargs("word_flags");
        void'($urandom(seed));
        load_tokens(in_path);
        out_fd = $fopen(out_path, "w");
        if (out_fd == 0) $fatal(1, "coder_tb: cannot open %s", out_path);

        #100;
        rst      = 3'b000;
        hram_rst = 3'b000;
        wait (pkt_up);
        repeat (4) @(negedge clk);

        foreach (tokens[i]) begin
            bit fault, mark;
            if (pace > 0 && i > 0)
                repeat (pace_gap(tokens[i - 1].time_us, tokens[i].time_us)) @(negedge clk);
            while (gap_pct > 0 && ($urandom % 100) < gap_pct)
                @(negedge clk);
            in_valid = 1'b1;
            fault = inject_every > 0 && i % inject_every == inject_every - 1;
            mark  = kind_mark(port_word(tokens[i]) >> 40);
            if (fault && !mark) begin
                {in_kind, in_time, in_x, in_y, in_pol, in_check} = port_word(tokens[i]) ^ (46'd1 << fault_bit(inserted, 1'b0));
                inserted++;
                @(negedge clk);
            end
            // a mark takes its flip itself and must act unchanged
            {in_kind, in_time, in_x, in_y, in_pol, in_check} = port_word(tokens[i]) ^
                ((fault && mark) ? 46'd1 << fault_bit(marks_flipped, 1'b1) : 46'd0);
            marks_flipped += fault && mark;
            if (tokens[i].kind == 2'd1 && tokens[i].commit)
                commits_in++;
            @(negedge clk);
            in_valid = 1'b0;
        end

        last_activity = cycle;
        while (cycle - last_activity < 3000)
            @(negedge hram_clk);
        $fclose(out_fd);
        if (token_drops != inserted) begin
            errors++;
            $display("coder_tb: ERROR %0d tokens dropped by the check, %0d inserted", token_drops, inserted);
        end
        if (commits_done != commits_in) begin
            errors++;
            $display("coder_tb: ERROR %0d commits in, %0d done", commits_in, commits_done);
        end
        if (closed != packets + (drops != 0 ? 1 : 0) && drops == 0) begin
            errors++;
            $display("coder_tb: ERROR %0d packets closed, %0d delivered", closed, packets);
        end
        if (flags && flag_cycle == 0) begin
            errors++;
            $display("coder_tb: ERROR +flags given and no flag upset");
        end
        if (words_read > words_sent) begin
            errors++;
            $display("coder_tb: ERROR %0d packet words repeated (%0d sent, %0d read)",
                     words_read - words_sent, words_sent, words_read);
        end
        if (words_read < words_sent) begin
            errors++;
            $display("coder_tb: ERROR %0d packet words lost (%0d sent, %0d read)",
                     words_sent - words_read, words_sent, words_read);
        end
        if (word_flags && word_flag_cycle == 0) begin
            errors++;
            $display("coder_tb: ERROR +word_flags given and no word valid upset");
        end
        $display("coder_tb: %0d tokens, %0d events coded, %0d packets, %0d events dropped full, %0d bad tokens dropped, %0d marks flipped, %0d cycles of flag upsets",
                 tokens.size(), coded, packets, drops, token_drops, marks_flipped, flag_cycle);
        $display("coder_tb: %0d packet words sent, %0d read, %0d cycles of word valid upsets",
                 words_sent, words_read, word_flag_cycle);
        if (errors != 0)
            $fatal(1, "coder_tb: %0d errors", errors);
        $finish;
    end
endmodule
