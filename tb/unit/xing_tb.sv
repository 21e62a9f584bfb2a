// ============================================================================
// xing_tb.sv
// Registered stream crossing under every refusal pattern
// ============================================================================

`timescale 1ns / 1ps

// Testbench code: processes update state in order, delays are computed at
// run time and check expressions mix widths.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// ----------------------------------------------------------------------------
// One sender and receiver pair with its extra stages
// ----------------------------------------------------------------------------
module xing_pair #(
    parameter ID      = 0,
    parameter FORWARD = 0,
    parameter CREDIT  = 0,
    parameter SLACK   = 0,
    parameter EXTRA   = 0,
    parameter RANDOM  = 20000
) (
    input  wire clk,
    input  bit  flags,
    output int  errors,
    output bit  done
);
    localparam W       = 40;
    localparam TRIP    = FORWARD + CREDIT + 3;
    localparam CREDITS = TRIP + SLACK;
    localparam DEPTH   = CREDITS + EXTRA;

    reg  [2:0]   rst       = 3'b111;
    reg          in_valid  = 1'b0;
    reg  [W-1:0] in_data   = '0;
    reg          out_ready = 1'b0;
    wire         in_ready, out_valid;
    wire [W-1:0] out_data;

    wire [2:0]   send_valid, recv_valid, send_credit, recv_credit;
    wire [W-1:0] send_data, recv_data;

    xing_send #(.W(W), .CREDITS(CREDITS)) u_send (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .link_valid(send_valid), .link_data(send_data), .link_credit(send_credit));

    xing_recv #(.W(W), .DEPTH(DEPTH)) u_recv (
        .clk(clk), .rst(rst),
        .link_valid(recv_valid), .link_data(recv_data), .link_credit(recv_credit),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data));

    // extra stages between the halves
    wire [W+2:0] forward_tap [0:FORWARD];
    wire [2:0]   credit_tap  [0:CREDIT];
    assign forward_tap[0] = {send_valid, send_data};
    assign credit_tap[0]  = recv_credit;

    genvar s;
    generate
        for (s = 0; s < FORWARD; s = s + 1) begin : g_forward
            pipe_reg #(.W(W + 3)) u_stage (.clk(clk), .d(forward_tap[s]), .q(forward_tap[s + 1]));
        end
        for (s = 0; s < CREDIT; s = s + 1) begin : g_credit
            pipe_reg #(.W(3)) u_stage (.clk(clk), .d(credit_tap[s]), .q(credit_tap[s + 1]));
        end
    endgenerate

    assign {recv_valid, recv_data} = forward_tap[FORWARD];
    assign send_credit             = credit_tap[CREDIT];

    // ------------------------------------------------------------------------
    // Flag upsets
    // ------------------------------------------------------------------------
    // With +flags, one copy of the sender's valid register and one of the
    // receiver's credit register are flipped 2 ns after every rising edge,
    // the copy moving on each cycle, so every cycle of every pattern below
    // sees an upset of each flag. Each copy is reloaded on the next edge,
    // which makes the flip a single upset of that cycle. The flip stays
    // clear of the falling edge, where step() samples the link signals.
    int flips = 0;

    function automatic bit majority(input logic [2:0] bits);
        return (bits[0] & bits[1]) | (bits[1] & bits[2]) | (bits[0] & bits[2]);
    endfunction

    always @(posedge clk)
        if (flags && rst == 3'b000) begin
            #2;
            case (flips % 3)
                0: begin
                    u_send.u_valid.copy0  <= !u_send.u_valid.copy0;
                    u_recv.u_credit.copy1 <= !u_recv.u_credit.copy1;
                end
                1: begin
                    u_send.u_valid.copy1  <= !u_send.u_valid.copy1;
                    u_recv.u_credit.copy2 <= !u_recv.u_credit.copy2;
                end
                default: begin
                    u_send.u_valid.copy2  <= !u_send.u_valid.copy2;
                    u_recv.u_credit.copy0 <= !u_recv.u_credit.copy0;
                end
            endcase
            flips++;
        end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    longint sent = 0, received = 0, handshakes = 0, cycles = 0;
    int     in_flight = 0, held = 0, reported = 0;
    int     lost = 0, repeated = 0;

    task automatic fail(input string text);
        errors++;
        if (reported < 12) begin
            reported++;
            $display("%t xing_tb: pair %0d (forward %0d, credit %0d, credits %0d, depth %0d): ERROR %s",
                     $realtime, ID, FORWARD, CREDIT, CREDITS, DEPTH, text);
        end
    endtask

    function automatic [W-1:0] word(input longint number);
        return {8'(ID), 32'(number)};
    endfunction

    always @(posedge clk) begin
        cycles++;
        if (rst == 3'b000) begin
            if (in_valid && in_ready) begin
                sent++;
                handshakes++;
            end
            if (out_valid && out_ready) begin
                if (out_data === word(received)) begin
                    received++;
                end else if (out_data[W-1:32] == ID && out_data[31:0] < 32'(received)) begin
                    repeated++;
                    fail($sformatf("word %0d delivered again or out of order, expected %0d",
                                   out_data[31:0], received));
                end else begin
                    fail($sformatf("word %h delivered, expected %0d (words lost)", out_data, received));
                    if (out_data[W-1:32] == ID) begin
                        lost    += out_data[31:0] - 32'(received);
                        received = out_data[31:0] + 1;
                    end
                end
            end

            // credits seen at the sender's boundary and words held at the receiver's
            in_flight += majority(send_valid) - majority(send_credit);
            held      += majority(recv_valid) - (out_valid && out_ready);
            if (in_flight < 0 || in_flight > CREDITS)
                fail($sformatf("%0d words sent and not credited back, credits %0d", in_flight, CREDITS));
            if (held > DEPTH)
                fail($sformatf("%0d words held by the receiver, depth %0d", held, DEPTH));
            if ($isunknown({in_ready, out_valid, send_valid, recv_credit}))
                fail("unknown handshake signal");
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Inputs change on the falling edge. Every signal between the halves, and
    // in_ready, must hold its value across that change, because each one
    // leaves a flip-flop.
    task automatic step(input bit valid, input bit ready);
        logic [W+6:0] snapshot;
        @(negedge clk);
        snapshot    = {in_ready, send_valid, send_data, recv_credit};
        in_valid  = valid;
        in_data   = word(sent);
        out_ready = ready;
        #1;
        if ({in_ready, send_valid, send_data, recv_credit} !== snapshot)
            fail("in_ready or a link signal changed with the inputs");
        in_valid = !valid;
        in_data  = ~word(sent);
        #1;
        if ({in_ready, send_valid, send_data, recv_credit} !== snapshot)
            fail("in_ready or a link signal follows in_valid or in_data");
        in_valid = valid;
        in_data  = word(sent);
    endtask

    // every cycle of a window at full load takes a word, after the pipes fill
    task automatic throughput(input string when);
        longint start, start_cycle, words, window;
        for (int i = 0; i < 2 * TRIP + DEPTH + 8; i++)
            step(1'b1, 1'b1);
        start       = handshakes;
        start_cycle = cycles;
        for (int i = 0; i < 4 * TRIP + 64; i++)
            step(1'b1, 1'b1);
        words  = handshakes - start;
        window = cycles - start_cycle;
        if (SLACK >= 0 && words != window)
            fail($sformatf("%s: %0d words in %0d cycles with out_ready high", when, words, window));
    endtask

    task automatic drain();
        for (int i = 0; i < 4 * TRIP + 2 * DEPTH + 16; i++)
            step(1'b0, 1'b1);
        @(negedge clk);
        if (received != sent)
            fail($sformatf("%0d words sent, %0d received after the drain", sent, received));
        if (in_flight != 0)
            fail($sformatf("%0d credits not returned after the drain", in_flight));
    endtask

    int seed = ID + 1;

    function automatic int random_below(input int limit);
        return $unsigned($random(seed)) % limit;
    endfunction

    initial begin
        int  length, rounds;
        bit  valid, ready;
        void'($value$plusargs("seed=%d", seed));
        seed = seed * 97 + ID;
        void'($random(seed));

        // reset long enough to flush every extra stage
        repeat (FORWARD + CREDIT + 8) @(negedge clk);
        rst = 3'b000;
        throughput("after reset");

        // every refusal pattern of 1 to 8 cycles, repeated, at full load
        for (length = 1; length <= 8; length++)
            for (int pattern = 0; pattern < (1 << length); pattern++) begin
                for (int i = 0; i < 2 * TRIP + DEPTH; i++)
                    step(1'b1, 1'b1);
                for (int round = 0; round < 3; round++)
                    for (int i = 0; i < length; i++)
                        step(1'b1, pattern[i]);
            end

        // every 8-cycle pattern from a full receiver
        for (int pattern = 0; pattern < 256; pattern++) begin
            for (int i = 0; i < 2 * TRIP + DEPTH; i++)
                step(1'b1, 1'b0);
            for (int i = 0; i < 8; i++)
                step(1'b1, pattern[i]);
            for (int i = 0; i < 8; i++)
                step(1'b1, pattern[7 - i]);
        end
        drain();
        throughput("after the patterns");

        // long random patterns: refusal share, source share, runs
        for (int mode = 0; mode < 6; mode++) begin
            int ready_share [6] = '{10, 50, 90, 50, 97, 30};
            int valid_share [6] = '{100, 100, 100, 60, 100, 90};
            int ready_pct, valid_pct;
            ready_pct = ready_share[mode];
            valid_pct = valid_share[mode];
            rounds = RANDOM / 6;
            while (rounds > 0) begin
                if (mode == 3) begin
                    // runs of random length, to move the refusal phase
                    ready  = random_below(2);
                    length = 1 + random_below(3 * TRIP);
                    for (int i = 0; i < length && rounds > 0; i++, rounds--)
                        step(random_below(100) < valid_pct, ready);
                end else begin
                    valid = random_below(100) < valid_pct;
                    ready = random_below(100) < ready_pct;
                    step(valid, ready);
                    rounds--;
                end
            end
        end
        drain();
        throughput("after the random patterns");
        drain();

        $display("xing_tb: pair %0d (forward %0d, credit %0d, credits %0d, depth %0d): %0d words, %0d lost, %0d repeated, %0d flag upsets, %0d errors",
                 ID, FORWARD, CREDIT, CREDITS, DEPTH, sent, lost + (sent - received), repeated, flips, errors);
        done = 1'b1;
    end
endmodule

// ----------------------------------------------------------------------------
// Pairs with several stage counts
// ----------------------------------------------------------------------------
module xing_tb;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    localparam PAIRS = 8;

    int errors [PAIRS];
    bit done   [PAIRS];
    bit flags  = 1'b0;
    initial flags = $test$plusargs("flags");

    // forward stages, credit stages, credits above the round trip, depth above the credits
    xing_pair #(.ID(0), .FORWARD(0), .CREDIT(0), .SLACK(0), .EXTRA(0)) u_pair0 (.clk(clk), .flags(flags), .errors(errors[0]), .done(done[0]));
    xing_pair #(.ID(1), .FORWARD(1), .CREDIT(0), .SLACK(0), .EXTRA(0)) u_pair1 (.clk(clk), .flags(flags), .errors(errors[1]), .done(done[1]));
    xing_pair #(.ID(2), .FORWARD(0), .CREDIT(1), .SLACK(0), .EXTRA(0)) u_pair2 (.clk(clk), .flags(flags), .errors(errors[2]), .done(done[2]));
    xing_pair #(.ID(3), .FORWARD(2), .CREDIT(3), .SLACK(0), .EXTRA(0)) u_pair3 (.clk(clk), .flags(flags), .errors(errors[3]), .done(done[3]));
    xing_pair #(.ID(4), .FORWARD(3), .CREDIT(1), .SLACK(0), .EXTRA(0)) u_pair4 (.clk(clk), .flags(flags), .errors(errors[4]), .done(done[4]));
    xing_pair #(.ID(5), .FORWARD(1), .CREDIT(4), .SLACK(0), .EXTRA(0)) u_pair5 (.clk(clk), .flags(flags), .errors(errors[5]), .done(done[5]));
    xing_pair #(.ID(6), .FORWARD(1), .CREDIT(1), .SLACK(2), .EXTRA(3)) u_pair6 (.clk(clk), .flags(flags), .errors(errors[6]), .done(done[6]));
    xing_pair #(.ID(7), .FORWARD(2), .CREDIT(2), .SLACK(-3), .EXTRA(0)) u_pair7 (.clk(clk), .flags(flags), .errors(errors[7]), .done(done[7]));

    initial begin
        int total;
        fork
            begin
                wait (done.and() == 1'b1);
            end
            begin
                #50ms;
                $display("xing_tb: ERROR time-out");
                total++;
            end
        join_any
        disable fork;
        foreach (errors[i])
            total += errors[i];
        $display("xing_tb: %s, %0d errors", total == 0 ? "pass" : "fail", total);
        if (total != 0)
            $fatal(1, "xing_tb: %0d errors", total);
        $finish;
    end
endmodule
