// ============================================================================
// ring_capture.v
// Read word alignment and crossing into hram
// ============================================================================

module ring_capture (
    input  wire         cap_clk,
    input  wire         hram_clk,
    input  wire [2:0]   hram_rst,

    input  wire [2:0]   window,
    input  wire [7:0]   words,
    input  wire [7:0]   dq_rise,
    input  wire [7:0]   dq_fall,
    input  wire         rwds_rise,
    input  wire         rwds_fall,

    output wire         word_valid,
    output wire [15:0]  word,

    output wire         err_corrected,
    output wire         err_uncorrectable,
    output wire [3:0]   err_addr
);
    wire [2:0] cap_rst;
    rst_sync3 u_cap_rst (.clk(cap_clk), .arst(hram_rst), .rst(cap_rst));

    wire window_cap;
    sync_level_copies u_window (.clk(cap_clk), .rst(cap_rst), .d(window), .q(window_cap));

    // ------------------------------------------------------------------------
    // Word alignment
    // ------------------------------------------------------------------------
    // RWDS is high on the first byte of every read word. Depending on the
    // trained phase a word lies within one capture cycle (rise, fall) or
    // straddles two (previous fall, rise), and the strobe tells which.
    reg  [7:0] d_rise, d_fall, d_fall_last;
    reg        s_rise, s_fall, s_fall_last;
    always @(posedge cap_clk) begin
        d_rise      <= dq_rise;
        d_fall      <= dq_fall;
        s_rise      <= rwds_rise;
        s_fall      <= rwds_fall;
        d_fall_last <= d_fall;
        s_fall_last <= s_fall;
    end

    // The burst length is set a whole window delay before the window opens,
    // so it is stable when sampled here. Counting stops pushes of a floating
    // strobe after the last word.
    wire [7:0]  pushed;
    wire        pushed_all;
    wire        even = s_rise && !s_fall;
    wire        odd  = s_fall_last && !s_rise;
    wire        open = window_cap && !pushed_all;
    wire        push = open && (even || odd);
    // the increment is formed beside the push decision, not after it
    wire [7:0]  pushed_next = pushed + 8'd1;
    tmr_reg #(.W(8)) u_pushed (.clk(cap_clk), .rst(cap_rst), .en(1'b1),
                               .d(!window_cap ? 8'd0 : push ? pushed_next : pushed), .q(pushed));
    // The end test is registered for each outcome of the push. The burst
    // length holds still from well before the window opens to its close, so
    // its registered copy less one stands for it.
    wire [7:0]  words_less;
    tmr_reg #(.W(8)) u_words_less (.clk(cap_clk), .rst(cap_rst), .en(1'b1), .d(words - 8'd1), .q(words_less));
    (* keep *) wire all_if_push = (pushed == words_less);

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge cap_clk)
        if (cap_rst == 3'b000 && window_cap && words_less != words - 8'd1)
            $error("%m: burst length changed inside the capture window");
    /* verilator lint_on SYNCASYNCNET */
`endif
    (* keep *) wire all_if_hold = (pushed == words);
    tmr_reg #(.W(1)) u_pushed_all (.clk(cap_clk), .rst(cap_rst), .en(1'b1),
        .d(!window_cap ? (words == 8'd0) : push ? all_if_push : all_if_hold), .q(pushed_all));
    wire [15:0] push_word = even ? {d_rise, d_fall} : {d_fall_last, d_rise};

    // the FIFO write is registered to keep the strobe decode off its pointers
    reg        fifo_push;
    reg [15:0] fifo_word;
    always @(posedge cap_clk) begin
        fifo_push <= push;
        fifo_word <= push_word;
    end

    wire        out_valid, out_corrected, out_uncorrectable;
    wire [15:0] out_word;
    wire [3:0]  out_addr;

    /* verilator lint_off PINCONNECTEMPTY */
    afifo #(.W(16), .AW(4)) u_fifo (
        .wclk           (cap_clk),
        .wrst           (cap_rst),
        .w_valid        (fifo_push),
        .w_ready        (),
        .w_data         (fifo_word),
        .w_level        (),
        .w_up           (),
        .rclk           (hram_clk),
        .rrst           (hram_rst),
        .r_valid        (out_valid),
        .r_ready        (1'b1),
        .r_data         (out_word),
        .r_corrected    (out_corrected),
        .r_uncorrectable(out_uncorrectable),
        .r_addr         (out_addr),
        .r_up           ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // The FIFO's word and flags come from its queue read, so they are
    // registered before the controller's training compare and the error
    // reports. Every read word arrives one hram cycle later.
    tmr_reg #(.W(1)) u_word_valid (.clk(hram_clk), .rst(hram_rst), .en(1'b1), .d(out_valid), .q(word_valid));

    reg        corrected_q, uncorrectable_q;
    reg [15:0] word_q;
    reg [3:0]  addr_q;
    always @(posedge hram_clk) begin
        word_q          <= out_word;
        corrected_q     <= out_corrected;
        uncorrectable_q <= out_uncorrectable;
        addr_q          <= out_addr;
    end

    assign word              = word_q;
    assign err_corrected     = corrected_q;
    assign err_uncorrectable = uncorrectable_q;
    assign err_addr          = addr_q;
endmodule
