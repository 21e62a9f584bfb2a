// ============================================================================
// tok_tb.sv
// Token-stream testbench for the filter, flicker and rate units
// ============================================================================

// Compiled once per unit with UNIT_FILT, UNIT_FLICK or UNIT_RATE. Plusargs:
// +in, +cfg, +out (files), +head, +gap_pct (random idle cycles between
// tokens), +seed, +join_gap (idle cycles after a JOIN for units behind the
// filter), +collide (corrupt an EBR read that meets a write),
// +expect_reports (RAM error reports due, one per injected double-bit error),
// +report_ready_pct (filter: cycles in which the host takes a report, 60 by
// default), +inject_every=N (a copy of every Nth token with one port bit
// flipped goes ahead of it), +range_every=N (filter only: a TIME token
// outside the time range goes ahead of every Nth token) and +flags (one copy
// of every valid, credit and take flag at the unit's boundary upset in
// every cycle). Every inserted token must be dropped and counted, and the
// output must still match.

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

module tok_tb #(
    parameter HEAD = 0
);
    // ------------------------------------------------------------------------
    // Clock, reset, settings
    // ------------------------------------------------------------------------
    reg        clk = 1'b0;
    reg  [2:0] rst = 3'b111;
    always #5 clk = ~clk;

    string in_path, cfg_path, out_path;
    int    gap_pct  = 0;
    int    seed     = 1;
    int    join_gap = 520;
    int    collide  = 0;
    string errors_path;
    int    error_x [$], error_group [$], error_token [$];
    int    expect_reports = 0;
    int    errors   = 0;

    // ------------------------------------------------------------------------
    // Configuration sets, one per commit, the first being the reset values
    // ------------------------------------------------------------------------
    logic [102:0] sets [$];

    function automatic logic [102:0] pack_set(input int v [11]);
        logic [102:0] c;
        c = '0;
        c[7:0]    = v[0][7:0];
        c[11:8]   = v[1][3:0];
        c[12]     = v[2][0];
        c[15:13]  = v[3][2:0];
        c[19:16]  = v[4][3:0];
        c[29:20]  = v[5][9:0];
        c[39:30]  = v[6][9:0];
        c[55:40]  = v[7][15:0];
        c[75:56]  = v[8][19:0];
        c[91:76]  = v[9][15:0];
        c[102:92] = v[10][10:0];
        return c;
    endfunction

    // ------------------------------------------------------------------------
    // Input tokens
    // ------------------------------------------------------------------------
`include "tok_load.svh"

    // +pace=N spaces tokens by N cycles per us of sensor time, up to 5000
    int pace = 0;
    function automatic int pace_gap(input logic [19:0] earlier, input logic [19:0] later);
        int cycles;
        cycles = int'(20'(later - earlier)) * pace;
        return (cycles > 5000) ? 5000 : cycles;
    endfunction

    task automatic load_files();
        int    fd, n;
        string line;
        int    v [11];

        fd = $fopen(cfg_path, "r");
        if (fd == 0) $fatal(1, "tok_tb: cannot open %s", cfg_path);
        while ($fgets(line, fd) > 0) begin
            line = strip(line);
            if (blank(line)) continue;
            n = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10]);
            if (n != 11) $fatal(1, "tok_tb: bad line in %s: %s", cfg_path, line);
            sets.push_back(pack_set(v));
        end
        $fclose(fd);
        if (sets.size() == 0) $fatal(1, "tok_tb: %s holds no configuration", cfg_path);

        load_tokens(in_path);

        // injected double-bit errors: head, x, group, token index
        if ($value$plusargs("errors=%s", errors_path)) begin
            int e [4];
            fd = $fopen(errors_path, "r");
            if (fd == 0) $fatal(1, "tok_tb: cannot open %s", errors_path);
            while ($fgets(line, fd) > 0) begin
                line = strip(line);
                if (blank(line)) continue;
                if ($sscanf(line, "%d %d %d %d", e[0], e[1], e[2], e[3]) != 4)
                    $fatal(1, "tok_tb: bad line in %s: %s", errors_path, line);
                if (e[0] == HEAD) begin
                    error_x.push_back(e[1]);
                    error_group.push_back(e[2]);
                    error_token.push_back(e[3]);
                end
            end
            $fclose(fd);
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         in_valid = 1'b0;
    reg  [5:0]  in_kind  = 6'd0;
    reg  [19:0] in_time  = 20'd0;
    reg  [8:0]  in_x     = 9'd0;
    reg  [7:0]  in_y     = 8'd0;
    reg         in_pol   = 1'b0;
    reg  [1:0]  in_check = 2'd0;
    reg  [3:0]  in_fresh = 4'd0;
    reg [102:0] cfg;
    wire        in_ready;

    wire [2:0]  out_copies;
    wire        out_valid, out_pol;
    wire [5:0]  out_kind;
    wire [19:0] out_time;
    wire [8:0]  out_x;
    wire [7:0]  out_y;
    wire [3:0]  out_fresh;
    wire [1:0]  out_check;
    wire        cnt_token;

    int commits_in  = 0;
    int takes       = 0;
    logic [19:0] take_time = 20'd0;
    int commits_out = 0;
    int drops       = 0;
    int token_drops = 0;
    int inserted    = 0;
    int marks_flipped = 0;
    int inject_every = 0;
    int range_every  = 0;
    int reports     = 0;

    // ------------------------------------------------------------------------
    // Boundary flag upsets
    // ------------------------------------------------------------------------
    // Each flag leaves its unit as three flip-flops that the next unit votes.
    // With +flags the testbench upsets one copy of every such flag in every
    // cycle, the copy moving on each cycle: the copy of the input valid that
    // the unit reads (as an upset in the unit in front would show) and, 2 ns
    // after the edge, one flip-flop copy of the unit's output valid, and for
    // the filter of the crossing's sender valid, the filter's credit and its
    // commit take. Outputs are voted here as the next unit votes them.
    bit       flags = 1'b0;
    int       flag_cycle = 0;
    logic [2:0] in_upset = 3'b000;

    function automatic bit majority(input logic [2:0] bits);
        return (bits[0] & bits[1]) | (bits[1] & bits[2]) | (bits[0] & bits[2]);
    endfunction

    assign out_valid = majority(out_copies);

`ifdef UNIT_FILT
    reg         cfg_pending = 1'b0;
    wire [2:0]  take_copies;
    wire        cfg_take = majority(take_copies);
    wire [19:0] cfg_take_time;
    wire        cnt_accepted, cnt_drop;
    wire        err_valid;
    wire [7:0]  err_ram;
    wire [15:0] err_addr;
    wire [1:0]  err_type;
    reg         err_ready = 1'b1;
    int         report_ready_pct = 60;
    always @(posedge clk)
        err_ready <= ($urandom % 100) < report_ready_pct;

    // the receiver's half of the crossing
    wire [2:0]  link_valid, link_credit;
    wire        link_pol;
    wire [5:0]  link_kind;
    wire [19:0] link_time;
    wire [8:0]  link_x;
    wire [7:0]  link_y;
    wire [1:0]  link_check;
    xing_send #(.W(46), .CREDITS(6)) u_send (
        .clk(clk), .rst(rst), .in_valid(in_valid), .in_ready(in_ready),
        .in_data({in_kind, in_time, in_x, in_y, in_pol, in_check}),
        .link_valid(link_valid), .link_data({link_kind, link_time, link_x, link_y, link_pol, link_check}),
        .link_credit(link_credit));

    filt #(.HEAD(HEAD)) dut (
        .clk(clk), .rst(rst),
        .link_valid(link_valid), .link_credit(link_credit), .link_kind(link_kind), .link_time(link_time),
        .link_x(link_x), .link_y(link_y), .link_pol(link_pol), .link_check(link_check),
        .cfg_pending(cfg_pending), .cfg_take(take_copies), .cfg_take_time(cfg_take_time), .cfg(cfg),
        .out_valid(out_copies), .out_kind(out_kind), .out_time(out_time), .out_x(out_x),
        .out_y(out_y), .out_pol(out_pol), .out_check(out_check), .out_fresh(out_fresh),
        .cnt_accepted(cnt_accepted), .cnt_drop_filter(cnt_drop), .cnt_drop_token(cnt_token),
        .err_valid(err_valid), .err_ram(err_ram), .err_addr(err_addr), .err_type(err_type),
        .err_ready(err_ready), .err_high(1'b0));
`elsif UNIT_FLICK
    wire        cnt_drop;
    wire        err_valid;
    wire [7:0]  err_ram;
    wire [15:0] err_addr;
    wire [1:0]  err_type;
    assign in_ready = 1'b1;

    assign out_fresh = 4'd0;

    flick #(.HEAD(HEAD)) dut (
        .clk(clk), .rst(rst),
        .in_valid({3{in_valid}} ^ in_upset), .in_kind(in_kind), .in_time(in_time), .in_x(in_x), .in_y(in_y),
        .in_pol(in_pol), .in_check(in_check), .in_fresh(in_fresh), .cfg(cfg),
        .out_valid(out_copies), .out_kind(out_kind), .out_time(out_time), .out_x(out_x),
        .out_y(out_y), .out_pol(out_pol), .out_check(out_check),
        .cnt_drop_flicker(cnt_drop), .cnt_drop_token(cnt_token),
        .err_valid(err_valid), .err_ram(err_ram), .err_addr(err_addr), .err_type(err_type));
`elsif UNIT_RATE
    wire        cnt_drop;
    wire        err_valid = 1'b0;
    assign out_fresh = 4'd0;
    wire [7:0]  err_ram   = 8'd0;
    wire [15:0] err_addr  = 16'd0;
    wire [1:0]  err_type  = 2'd0;
    assign in_ready = 1'b1;

    rate #(.HEAD(HEAD)) dut (
        .clk(clk), .rst(rst),
        .in_valid({3{in_valid}} ^ in_upset), .in_kind(in_kind), .in_time(in_time), .in_x(in_x), .in_y(in_y),
        .in_pol(in_pol), .in_check(in_check), .cfg(cfg),
        .out_valid(out_copies), .out_kind(out_kind), .out_time(out_time), .out_x(out_x),
        .out_y(out_y), .out_pol(out_pol), .out_check(out_check),
        .cnt_drop_budget(cnt_drop), .cnt_drop_token(cnt_token));
`else
    initial $fatal(1, "tok_tb: define UNIT_FILT, UNIT_FLICK or UNIT_RATE");
`endif

    // The input copy changes at the falling edge with the inputs, and the
    // flip-flop copies are flipped after the rising edge and reloaded on the
    // next one.
    always @(negedge clk)
        in_upset <= (flags && !rst[0]) ? 3'b001 << (flag_cycle % 3) : 3'b000;

    always @(posedge clk)
        if (flags && !rst[0]) begin
            #2;
            case (flag_cycle % 3)
                0: begin
                    dut.u_out_valid.copy0     <= !dut.u_out_valid.copy0;
`ifdef UNIT_FILT
                    u_send.u_valid.copy1      <= !u_send.u_valid.copy1;
                    dut.u_recv.u_credit.copy2 <= !dut.u_recv.u_credit.copy2;
                    dut.u_cfg_take.copy0      <= !dut.u_cfg_take.copy0;
`endif
                end
                1: begin
                    dut.u_out_valid.copy1     <= !dut.u_out_valid.copy1;
`ifdef UNIT_FILT
                    u_send.u_valid.copy2      <= !u_send.u_valid.copy2;
                    dut.u_recv.u_credit.copy0 <= !dut.u_recv.u_credit.copy0;
                    dut.u_cfg_take.copy1      <= !dut.u_cfg_take.copy1;
`endif
                end
                default: begin
                    dut.u_out_valid.copy2     <= !dut.u_out_valid.copy2;
`ifdef UNIT_FILT
                    u_send.u_valid.copy0      <= !u_send.u_valid.copy0;
                    dut.u_recv.u_credit.copy1 <= !dut.u_recv.u_credit.copy1;
                    dut.u_cfg_take.copy2      <= !dut.u_cfg_take.copy2;
`endif
                end
            endcase
            flag_cycle++;
        end

    // ------------------------------------------------------------------------
    // EBR collision hook
    // ------------------------------------------------------------------------
    // A read and a write of one address in the same cycle leave the read
    // word undefined in the EBR. The hook replaces such a read with random
    // bits after the edge, so only the unit's own forwarding can save it.
    int collisions = 0;
`include "collide_hook.svh"

    // ------------------------------------------------------------------------
    // Output capture
    // ------------------------------------------------------------------------
    int out_fd;
    int outputs = 0;
    int last_out_cycle = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (!rst[0] && out_valid) begin
            $fwrite(out_fd, "%0d %0d %0d %0d %0d %0d", file_kind(out_kind), out_time,
                    (out_kind == KIND_EVENT) ? out_x : 9'd0, (out_kind == KIND_EVENT) ? out_y : 8'd0,
                    (out_kind == KIND_EVENT) ? out_pol : 1'b0, (out_kind == KIND_COMMIT) ? 1 : 0);
`ifdef UNIT_FILT
            $fwrite(out_fd, " %0d", (out_kind == KIND_EVENT) ? out_fresh : 4'd0);
`endif
            $fwrite(out_fd, "\n");
            outputs++;
            last_out_cycle = cycle;
            if (out_kind == KIND_COMMIT)
                commits_out++;
            if (!token_good(out_kind, out_check, out_time, out_x, out_y, out_pol)) begin
                errors++;
                $error("tok_tb: output token at %0d fails its check", out_time);
            end
        end
        if (!rst[0] && cnt_drop)
            drops++;
        if (!rst[0] && cnt_token)
            token_drops++;
        if (!rst[0] && err_valid) begin
            reports++;
            $display("tok_tb: RAM report %0d: ram %0d address %0d type %0d", reports, err_ram, err_addr, err_type);
        end
`ifdef UNIT_FILT
        if (!rst[0] && cfg_take) begin
            takes++;
            take_time = cfg_take_time;
            if (takes > commits_in + 1) begin
                errors++;
                $error("tok_tb: filter took a commit with none pending");
            end
        end
`endif
    end

    // staged set for the next commit stays on the bus until it leaves the unit
    always @(*) begin
        int next;
        next = commits_out + 1;
        cfg = (sets.size() == 0) ? 103'd0 : sets[(next < sets.size()) ? next : sets.size() - 1];
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
`ifdef UNIT_FILT
    // wait until every token sent has been taken by the filter
    task automatic drain_crossing();
        while (u_send.credits != 3'd6)
            @(negedge clk);
    endtask
`endif

    logic [19:0] reference       = 20'd0;
    bit          reference_known = 0;

    // inputs change at the falling edge and ready is read before the rising
    // edge that takes them
    task automatic drive(input logic [45:0] word);
        bit accepted;
        in_valid = 1'b1;
        {in_kind, in_time, in_x, in_y, in_pol, in_check} = word;
        accepted = 0;
        while (!accepted) begin
            #1;
            accepted = in_ready;
            @(negedge clk);
        end
        in_valid = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("in=%s", in_path))   $fatal(1, "tok_tb: +in= missing");
        if (!$value$plusargs("cfg=%s", cfg_path)) $fatal(1, "tok_tb: +cfg= missing");
        if (!$value$plusargs("out=%s", out_path)) $fatal(1, "tok_tb: +out= missing");
        void'($value$plusargs("gap_pct=%d", gap_pct));
        void'($value$plusargs("pace=%d", pace));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("join_gap=%d", join_gap));
        void'($value$plusargs("collide=%d", collide));
        void'($value$plusargs("expect_reports=%d", expect_reports));
`ifdef UNIT_FILT
        void'($value$plusargs("report_ready_pct=%d", report_ready_pct));
`endif
        void'($value$plusargs("inject_every=%d", inject_every));
        void'($value$plusargs("range_every=%d", range_every));
        flags = $test$plusargs("flags");
        void'($urandom(seed));
        load_files();
        out_fd = $fopen(out_path, "w");
        if (out_fd == 0) $fatal(1, "tok_tb: cannot open %s", out_path);

        repeat (8) @(negedge clk);
        rst = 3'b000;
        repeat (4) @(negedge clk);

        foreach (tokens[i]) begin
            token_t t, sent;
            bit     mark, flip_mark;
            t = tokens[i];

            // one commit in flight at a time
            if (t.kind == 2'd1 && t.commit)
                while (commits_out != commits_in)
                    @(negedge clk);

            if (pace > 0 && i > 0)
                repeat (pace_gap(tokens[i - 1].time_us, tokens[i].time_us)) @(negedge clk);
            while (gap_pct > 0 && ($urandom % 100) < gap_pct)
                @(negedge clk);

            // An injected error must not be overwritten by a write already in
            // flight, so the pipeline drains first (Functional Specification,
            // section 5.3).
            foreach (error_token[k])
                if (error_token[k] == i) begin
                    in_valid = 1'b0;
`ifdef UNIT_FILT
                    drain_crossing();
`endif
                    repeat (12) @(negedge clk);
                    inject_double(error_x[k], error_group[k]);
                end

            // the filter makes the COMMIT itself, from a TIME token
            sent = t;
`ifdef UNIT_FILT
            sent.commit = 1'b0;
`endif
            in_fresh = t.fresh;

            // tokens that the unit must drop and count
            mark = kind_mark(port_word(sent) >> 40);
            if (inject_every > 0 && i % inject_every == inject_every - 1 && !mark) begin
                drive(port_word(sent) ^ (46'd1 << fault_bit(inserted, 1'b0)));
                inserted++;
            end
            if (range_every > 0 && reference_known && i % range_every == range_every - 1) begin
                token_t far;
                far         = '{kind: 2'd1, time_us: reference + ((inserted % 2) ? -20'd1 : 20'd256),
                                x: 9'd0, y: 8'd0, pol: 1'b0, commit: 1'b0, fresh: 4'd0};
                drive(port_word(far));
                inserted++;
            end

            // a mark takes its flip itself and must act unchanged
            flip_mark = inject_every > 0 && i % inject_every == inject_every - 1 && mark;
`ifdef UNIT_FILT
            // every earlier token reaches the filter before a commit is
            // offered, so the commit lands on its own TIME token
            if (t.kind == 2'd1 && t.commit)
                drain_crossing();
            cfg_pending = (t.kind == 2'd1) && t.commit;
`endif
            drive(port_word(sent) ^ (flip_mark ? 46'd1 << fault_bit(marks_flipped, 1'b1) : 46'd0));
            marks_flipped += flip_mark;
            if (t.kind == 2'd1 || t.kind == 2'd3) begin
                reference       = t.time_us;
                reference_known = 1;
            end

            if (t.kind == 2'd1 && t.commit) begin
                commits_in++;
`ifdef UNIT_FILT
                // the token waits in the crossing while the filter is busy
                repeat (2000) begin
                    if (takes == commits_in) break;
                    @(negedge clk);
                end
                cfg_pending = 1'b0;
                if (takes != commits_in) begin
                    errors++;
                    $error("tok_tb: filter did not take the commit at token %0d", i);
                end else if (take_time != t.time_us) begin
                    errors++;
                    $error("tok_tb: commit taken at %0d, token time %0d", take_time, t.time_us);
                end
`endif
            end
`ifndef UNIT_FILT
            // the filter holds every token for its clear after a JOIN
            if (t.kind == 2'd3)
                repeat (join_gap) @(negedge clk);
`endif
        end

        // drain, counted from the last input too, because a paced gap can
        // exceed the drain time
        last_out_cycle = cycle;
        while (cycle - last_out_cycle < 2000)
            @(negedge clk);
        $fclose(out_fd);
        if (reports != expect_reports) begin
            errors++;
            $error("tok_tb: %0d RAM error reports, %0d expected", reports, expect_reports);
        end
        if (commits_out != commits_in) begin
            errors++;
            $error("tok_tb: %0d commits in, %0d out", commits_in, commits_out);
        end
        if (token_drops != inserted) begin
            errors++;
            $error("tok_tb: %0d tokens dropped by the check, %0d inserted", token_drops, inserted);
        end
`ifdef UNIT_FILT
        if (injected != error_token.size()) begin
            errors++;
            $display("tok_tb: ERROR %0d double-bit errors listed, %0d injected", error_token.size(), injected);
        end
`endif
        if (flags && flag_cycle == 0) begin
            errors++;
            $error("tok_tb: +flags given and no flag upset");
        end
        $display("tok_tb: %0d tokens in, %0d out, %0d dropped, %0d RAM reports, %0d commits, %0d collisions corrupted, %0d bad tokens inserted and dropped, %0d marks flipped, %0d cycles of flag upsets",
                 tokens.size(), outputs, drops, reports, commits_out, collisions, token_drops, marks_flipped, flag_cycle);
        if (errors != 0)
            $fatal(1, "tok_tb: %0d errors", errors);
        $finish;
    end
endmodule
