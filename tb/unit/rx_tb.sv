// ============================================================================
// rx_tb.sv
// Receiver testbench from sensor pins to core tokens
// ============================================================================

// The head's clock is absent through the board reset and starts +start_us
// later, as a head that powers up after the image does. Plusargs: +ha_words
// (word file), +out (core tokens), +counts (receiver counters), +ready_pct
// (cycles the core refuses a token), +seed, +preroll_ns, +tail_us (run time
// after the word file ends) and +core_ns (core clock period).

`timescale 1ns / 1ps

// Testbench code: processes update state in order, delays are computed at
// run time and the core reset is also sampled for the token log.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module rx_tb;
    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string out_path, counts_path;
    int    ready_pct = 0;
    int    seed      = 1;
    int    start_us  = 5;
    int    tail_us   = 20;
    real   core_ns   = 11.111;

    initial begin
        if (!$value$plusargs("out=%s", out_path) || !$value$plusargs("counts=%s", counts_path))
            $fatal(1, "rx_tb: +out and +counts are needed");
        void'($value$plusargs("ready_pct=%d", ready_pct));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("start_us=%d", start_us));
        void'($value$plusargs("tail_us=%d", tail_us));
        void'($value$plusargs("core_ns=%f", core_ns));
    end

    // ------------------------------------------------------------------------
    // Core clock and board reset
    // ------------------------------------------------------------------------
    reg  core_clk = 1'b0;
    reg  reset_n  = 1'b0;
    wire board_rst = ~reset_n;
    initial begin
        #1;
        forever #(core_ns / 2.0) core_clk = ~core_clk;
    end

    wire [2:0] core_rst, core_brst;
    rst_sync3 u_core_rst  (.clk(core_clk), .arst({3{board_rst}}), .rst(core_rst));
    rst_sync3 u_core_brst (.clk(core_clk), .arst({3{board_rst}}), .rst(core_brst));

    // ------------------------------------------------------------------------
    // Head and receiver
    // ------------------------------------------------------------------------
    reg        sensor_on = 1'b0;
    wire       head_clk, head_done;
    wire [3:0] head_lanes;
    int        head_words;

    sensor_ser #(.NAME("a")) u_head (.enable(sensor_on), .clk(head_clk), .lanes(head_lanes),
                                     .done(head_done), .words_sent(head_words));

    wire        out_valid, joined, cnt_bad_word, cnt_drop_resync, cnt_lost, cnt_drop_token, err_valid;
    reg         out_ready = 1'b1;
    wire [5:0]  out_kind;
    wire [1:0]  out_check, err_type;
    wire [19:0] out_time;
    wire [8:0]  out_x;
    wire [7:0]  out_y, err_ram;
    wire        out_pol;
    wire [2:0]  link_valid, link_credit;
    wire        link_pol;
    wire [5:0]  link_kind;
    wire [1:0]  link_check;
    wire [19:0] link_time;
    wire [8:0]  link_x;
    wire [7:0]  link_y;
    wire [31:0] drop_reset_count;
    wire [15:0] err_addr;

    rx #(.HEAD(0)) dut (
        .clk_pad         (head_clk),
        .lane_pad        (head_lanes),
        .board_rst       (board_rst),
        .rx_rst_req      (3'b000),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .core_brst       (core_brst),
        .out_valid       (link_valid),
        .out_credit      (link_credit),
        .out_kind        (link_kind),
        .out_time        (link_time),
        .out_x           (link_x),
        .out_y           (link_y),
        .out_pol         (link_pol),
        .out_check       (link_check),
        .joined          (joined),
        .cnt_bad_word    (cnt_bad_word),
        .cnt_drop_resync (cnt_drop_resync),
        .cnt_lost        (cnt_lost),
        .cnt_drop_token  (cnt_drop_token),
        .drop_reset_count(drop_reset_count),
        .err_valid       (err_valid),
        .err_ram         (err_ram),
        .err_addr        (err_addr),
        .err_type        (err_type)
    );

    // the filter's half of the crossing
    xing_recv #(.W(46), .DEPTH(6)) u_recv (
        .clk        (core_clk),
        .rst        (core_rst),
        .link_valid (link_valid),
        .link_data  ({link_kind, link_time, link_x, link_y, link_pol, link_check}),
        .link_credit(link_credit),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   ({out_kind, out_time, out_x, out_y, out_pol, out_check})
    );

    // ------------------------------------------------------------------------
    // Token log and counters
    // ------------------------------------------------------------------------
    int out_fd = 0;
    int bad_words = 0, resync = 0, lost = 0, ram_errors = 0, tokens = 0, errors = 0;

`include "token.vh"

    // file kind of a port code, 9 for a code that is no kind
    function automatic int file_kind(input logic [5:0] code);
        case (code)
            KIND_EVENT: return 0;
            KIND_TIME:  return 1;
            KIND_LOST:  return 2;
            KIND_JOIN:  return 3;
            default:    return 9;
        endcase
    endfunction

    always @(posedge core_clk) begin
        // the first edges can fall before the core reset has settled
        if (core_rst == 3'b000) begin
            if (out_valid && out_ready && out_fd != 0) begin
                $fwrite(out_fd, "%0d %0d %0d %0d %0d 0\n", file_kind(out_kind), out_time,
                        (out_kind == KIND_EVENT) ? out_x : 9'd0, (out_kind == KIND_EVENT) ? out_y : 8'd0,
                        (out_kind == KIND_EVENT) && out_pol);
                if (!token_good(out_kind, out_check, out_time, out_x, out_y, out_pol)) begin
                    errors++;
                    $display("rx_tb: ERROR token at %0d leaves with a failing check", out_time);
                end
                tokens++;
            end
            if (cnt_bad_word)    bad_words++;
            if (cnt_drop_resync) resync++;
            if (cnt_lost)        lost++;
            if (cnt_drop_token) begin
                errors++;
                $display("rx_tb: ERROR token dropped by its check");
            end
            if (err_valid)       ram_errors++;
        end
        out_ready <= ($urandom % 100) >= ready_pct;
    end

    // ------------------------------------------------------------------------
    // FIFO grant check
    // ------------------------------------------------------------------------
    // A write that the receiver grants must never find the FIFO full. A write
    // refused while the FIFO is in reset is counted as reset loss instead.
    int refused = 0, level_peak = 0;
    always @(posedge dut.u_link.u_fifo.wclk) begin
        if (dut.u_link.u_fifo.w_valid && dut.u_link.u_fifo.w_up && !dut.u_link.u_fifo.w_ready)
            refused++;
        if (dut.u_link.u_fifo.w_up && dut.u_link.u_fifo.w_level > level_peak)
            level_peak = dut.u_link.u_fifo.w_level;
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int counts_fd;
        void'($urandom(seed));
        out_fd = $fopen(out_path, "w");
        if (out_fd == 0)
            $fatal(1, "rx_tb: cannot write %s", out_path);

        #500;
        reset_n = 1'b1;
        #(start_us * 1000.0);
        sensor_on = 1'b1;
        wait (head_done);
        #(tail_us * 1000.0);

        $fclose(out_fd);
        counts_fd = $fopen(counts_path, "w");
        if (counts_fd == 0)
            $fatal(1, "rx_tb: cannot write %s", counts_path);
        $fwrite(counts_fd, "BAD_WORDS %0d\nDROP_RESYNC %0d\nDROP_RESET %0d\nLOST %0d\n",
                bad_words, resync, drop_reset_count, lost);
        $fclose(counts_fd);
        $display("rx_tb: %0d words, %0d tokens, %0d bad words, %0d resync, %0d reset loss, %0d lost, %0d RAM reports",
                 head_words, tokens, bad_words, resync, drop_reset_count, lost, ram_errors);
        $display("rx_tb: FIFO level peak %0d, %0d granted writes refused", level_peak, refused);
        if (refused != 0)
            $fatal(1, "rx_tb: %0d granted writes found the FIFO full", refused);
        if (errors != 0)
            $fatal(1, "rx_tb: %0d token errors", errors);
        $finish;
    end
endmodule
