// ============================================================================
// afifo_tb.sv
// Async FIFO ordering, full, reset and SEC-DED checks
// ============================================================================

// Random valid and ready on two unrelated clocks. A scoreboard holds every
// accepted word and is emptied when either side is reset, because the reset
// clears both pointers. Single flips injected into stored words must come out
// corrected, double flips flagged. After a reset the writer keeps offering a
// word, so the first cycle after release is always tested.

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

module afifo_tb;
    localparam W  = 61;
    localparam AW = 4;

    reg wclk = 1'b0, rclk = 1'b0;
    real wperiod = 10.0, rperiod = 11.1;
    always #(wperiod / 2.0) wclk = ~wclk;
    always #(rperiod / 2.0) rclk = ~rclk;

    reg  [2:0]   wrst = 3'b111, rrst = 3'b111;
    reg          w_valid = 1'b0;
    reg  [W-1:0] w_data  = '0;
    wire         w_ready, w_up;
    wire [AW:0]  w_level;
    reg          r_ready = 1'b0;
    wire         r_valid, r_corrected, r_uncorrectable, r_up;
    wire [W-1:0] r_data;
    wire [AW-1:0] r_addr;

    afifo #(.W(W), .AW(AW)) dut (
        .wclk(wclk), .wrst(wrst), .w_valid(w_valid), .w_ready(w_ready), .w_data(w_data),
        .w_level(w_level), .w_up(w_up),
        .rclk(rclk), .rrst(rrst), .r_valid(r_valid), .r_ready(r_ready), .r_data(r_data),
        .r_corrected(r_corrected), .r_uncorrectable(r_uncorrectable), .r_addr(r_addr), .r_up(r_up));

    logic [W-1:0] expected [$];
    int errors = 0, written = 0, read = 0, corrected = 0, flagged = 0, resets = 0;
    int max_level = 0;
    int fault_check = 0;
    int phase = 0;
    bit in_reset = 1'b1;

    task automatic fail(input string text);
        errors++;
        if (errors < 10)
            $display("%t afifo_tb: %s", $realtime, text);
    endtask

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    int w_busy_pct = 70;
    always @(posedge wclk) begin
        if (w_valid && w_ready) begin
            if (in_reset)
                fail("write accepted while a side is in reset");
            expected.push_back(w_data);
            written++;
        end
        if (w_level > max_level)
            max_level = w_level;
        if (!(w_valid && !w_ready) || ($urandom % 100) >= 95) begin
            w_valid <= ($urandom % 100) < w_busy_pct;
            w_data  <= {$urandom, $urandom};
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    int r_busy_pct = 70;
    always @(posedge rclk) begin
        if (r_valid && r_ready) begin
            logic [W-1:0] want;
            if (in_reset)
                fail("read accepted while a side is in reset");
            if (expected.size() == 0) begin
                fail("read with nothing written");
            end else begin
                want = expected.pop_front();
                if (fault_check != 0 && read == 20)
                    want = ~want;
                if (r_data != want && !r_uncorrectable)
                    fail($sformatf("read %h, expected %h", r_data, want));
            end
            if (r_corrected || r_uncorrectable) begin
                if (flipped.size() == 0)
                    fail("error flag on a word that was not flipped");
                else if (r_addr != flipped.pop_front() + fault_check)
                    fail($sformatf("error flag with address %0d", r_addr));
            end
            if (r_corrected) corrected++;
            if (r_uncorrectable) flagged++;
            read++;
        end
        r_ready <= ($urandom % 100) < r_busy_pct;
    end

    // ------------------------------------------------------------------------
    // Reset of one side, async assert, held a few cycles
    // ------------------------------------------------------------------------
    task automatic reset_side(input bit write_side);
        in_reset = 1'b1;
        if (write_side) wrst = 3'b111;
        else            rrst = 3'b111;
        expected.delete();
        resets++;
        #(40 + $urandom % 50);
        if (write_side) wrst = 3'b000;
        else            rrst = 3'b000;
        // in_reset clears once both sides report up
        wait (w_up && r_up);
        in_reset = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Flips in stored words
    // ------------------------------------------------------------------------
    // Each flag must carry the address of its word. Two neighbouring words
    // flipped at once are read back to back, one read clock apart.
    int flips_single = 0, flips_double = 0;
    int flipped [$];
    task automatic flip_next(input bit two, input int words);
        int index;
        wait (w_level >= 3 + words);
        @(negedge wclk);
        for (int k = 0; k < words; k++) begin
            index = (dut.rbin[AW-1:0] + 1 + k) % (1 << AW);
            dut.mem[index][3] = ~dut.mem[index][3];
            if (two)
                dut.mem[index][40] = ~dut.mem[index][40];
            flipped.push_back(index);
            if (two) flips_double++;
            else     flips_single++;
        end
    endtask

    initial begin
        void'($value$plusargs("fault_check=%d", fault_check));
        #100;
        wrst = 3'b000;
        rrst = 3'b000;
        wait (w_up && r_up);
        in_reset = 1'b0;

        // random traffic, both directions of clock ratio
        #20000;
        wperiod = 11.7; rperiod = 7.3;
        #20000;

        // fill: reader stopped
        r_busy_pct = 0;
        #3000;
        if (max_level != (1 << AW))
            fail($sformatf("level reached %0d, FIFO holds %0d", max_level, 1 << AW));
        r_busy_pct = 70;
        #3000;

        // resets of each side in mid-traffic
        repeat (6) begin
            #(500 + $urandom % 700);
            reset_side(1'b1);
            #(500 + $urandom % 700);
            reset_side(1'b0);
        end

        // single and double flips
        r_busy_pct = 20;
        repeat (4) begin
            flip_next(1'b0, 1);
            #2000;
        end
        #3000;
        flip_next(1'b1, 1);
        #3000;
        r_busy_pct = 0;
        flip_next(1'b1, 2);
        #500;
        r_busy_pct = 100;
        #3000;
        r_busy_pct = 20;
        r_busy_pct = 70;
        #5000;

        $display("afifo_tb: %0d written, %0d read, %0d resets, %0d corrected of %0d single flips, %0d errors",
                 written, read, resets, corrected, flips_single, errors);
        if (corrected == 0)
            fail("no corrected word was reported");
        if (flipped.size() != 0)
            fail($sformatf("%0d flipped words never flagged", flipped.size()));
        if (flagged != flips_double)
            fail($sformatf("%0d uncorrectable words reported, %0d double flips", flagged, flips_double));
        if (read < 1000)
            fail("too little traffic");
        if (errors != 0)
            $fatal(1, "afifo_tb: %0d errors", errors);
        $finish;
    end
endmodule
