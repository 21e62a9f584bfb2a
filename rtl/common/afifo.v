// ============================================================================
// afifo.v
// Asynchronous FIFO with SEC-DED storage and triplicated pointers
// ============================================================================

// Either side's reset holds both sides in reset. A side accepts transfers only
// after it has seen the other side leave reset. The read side is first-word
// fall-through with the EBR output register as its output stage.

module afifo #(
    parameter W          = 61,
    parameter AW         = 9,
    parameter LEVEL_LATE = 0
) (
    input  wire          wclk,
    input  wire [2:0]    wrst,
    input  wire          w_valid,
    output wire          w_ready,
    input  wire [W-1:0]  w_data,
    output wire [AW:0]   w_level,
    output wire          w_up,

    input  wire          rclk,
    input  wire [2:0]    rrst,
    output wire          r_valid,
    input  wire          r_ready,
    output wire [W-1:0]  r_data,
    output wire          r_corrected,
    output wire          r_uncorrectable,
    output wire [AW-1:0] r_addr,
    output wire          r_up
);
    localparam R  = (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 : (W <= 57) ? 6 : (W <= 120) ? 7 : 8;
    localparam CW = W + R + 1;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire [2:0] w_rst, r_rst;
    rst_sync3 u_wrst (.clk(wclk), .arst(wrst | rrst), .rst(w_rst));
    rst_sync3 u_rrst (.clk(rclk), .arst(wrst | rrst), .rst(r_rst));

    wire w_reset, r_reset;
    tmr_vote3 u_wvote (.in(w_rst), .out(w_reset));
    tmr_vote3 u_rvote (.in(r_rst), .out(r_reset));

    // Each side samples the other side's reset copies themselves, not their
    // inverse, so every chain starts at a flip-flop.
    wire w_peer_down, r_peer_down;
    sync_level_copies #(.INIT(1)) u_w_peer (.clk(wclk), .rst(w_rst), .d(r_rst), .q(w_peer_down));
    sync_level_copies #(.INIT(1)) u_r_peer (.clk(rclk), .rst(r_rst), .d(w_rst), .q(r_peer_down));
    wire w_peer_up = !w_peer_down;
    wire r_peer_up = !r_peer_down;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire [AW:0] wbin, wgray, rgray_w;
    wire [AW:0] rgray, wgray_r;
    wire [3*AW+2:0] rgray_copies;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [AW:0] rbin;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        w_fire = w_valid && w_ready;

    // The incremented pointer is kept one write ahead, so a write only
    // selects it.
    wire [AW:0] wbin_ahead, wgray_ahead;
    wire [AW:0] wbin_ahead_next = wbin_ahead + 1'b1;
    tmr_reg #(.W(AW+1)) u_wbin  (.clk(wclk), .rst(w_rst), .en(w_fire), .d(wbin_ahead),  .q(wbin));
    wire [3*AW+2:0] wgray_copies;
    tmr_reg_copies #(.W(AW+1)) u_wgray (.clk(wclk), .rst(w_rst), .en(w_fire), .d(wgray_ahead), .q(wgray),
                                        .copies(wgray_copies));
    tmr_reg #(.W(AW+1), .INIT({{AW{1'b0}}, 1'b1})) u_wbin_ahead (.clk(wclk), .rst(w_rst), .en(w_fire),
        .d(wbin_ahead_next), .q(wbin_ahead));
    tmr_reg #(.W(AW+1), .INIT({{AW{1'b0}}, 1'b1})) u_wgray_ahead (.clk(wclk), .rst(w_rst), .en(w_fire),
        .d((wbin_ahead_next >> 1) ^ wbin_ahead_next), .q(wgray_ahead));

    sync_level_copies #(.W(AW+1)) u_rgray_sync (.clk(wclk), .rst(w_rst), .d(rgray_copies), .q(rgray_w));

    wire [AW:0] rbin_w;
    genvar i;
    generate
        for (i = 0; i <= AW; i = i + 1) begin : g_rbin_w
            assign rbin_w[i] = ^(rgray_w >> i);
        end
    endgenerate

    // Full is registered from the pointer a write leaves behind, to keep the
    // compare off the write enables. It sees the read pointer a cycle late,
    // so a write can wait one more cycle after space frees but never enters
    // a full FIFO.
    wire [AW:0] wgray_full = {~rgray_w[AW:AW-1], rgray_w[AW-2:0]};
    wire        full;
    // Both outcomes are kept apart, so a write only selects between them.
    (* keep *) wire full_if_write = (wgray_ahead == wgray_full);
    (* keep *) wire full_if_hold  = (wgray == wgray_full);
    wire        full_next = w_fire ? full_if_write : full_if_hold;
    tmr_reg #(.W(1)) u_full (.clk(wclk), .rst(w_rst), .en(1'b1), .d(full_next), .q(full));

    assign w_ready = !w_reset && w_peer_up && !full;
    assign w_up    = !w_reset && w_peer_up;

    // With LEVEL_LATE set, w_level is formed from both pointers as they stood
    // a cycle earlier, so the Gray conversion of the synchronized read pointer
    // and the subtraction fall in separate cycles. It then takes the place of
    // a level register in the writer.
    generate
        if (LEVEL_LATE != 0) begin : g_level_late
            reg [AW:0] wbin_last, rbin_last;
            always @(posedge wclk) begin
                wbin_last <= wbin;
                rbin_last <= rbin_w;
            end
            assign w_level = wbin_last - rbin_last;
        end else begin : g_level
            assign w_level = wbin - rbin_w;
        end
    endgenerate

    wire [CW-1:0] w_word;
    secded_enc #(.K(W)) u_enc (.data(w_data), .word(w_word));

    reg [CW-1:0] mem [0:(1<<AW)-1];
    always @(posedge wclk)
        if (w_fire)
            mem[wbin[AW-1:0]] <= w_word;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    sync_level_copies #(.W(AW+1)) u_wgray_sync (.clk(rclk), .rst(r_rst), .d(wgray_copies), .q(wgray_r));

    // Empty is registered from the pointer a read leaves behind, to keep the
    // compare off the read enables. It sees the write pointer a cycle late,
    // so a word can wait one more cycle but an empty FIFO is never read.
    wire empty;

    // The EBR output and a fabric copy of it are both registered ahead of the
    // decoder, the syndrome and the decoded word are registered again, so a
    // read is five cycles deep. Reads are issued only while the output queue
    // has room for every word still in flight.
    wire       valid_a, valid_c, valid_d, valid_e;
    wire [3:0] out_count;
    wire       r_up_int = !r_reset && r_peer_up;
    wire       pop      = r_up_int && (out_count != 0) && r_ready;
    wire       issue    = r_up_int && !empty &&
                          (out_count + valid_a + valid_c + valid_d + valid_e < 4'd8);

    wire [AW:0] rbin_ahead, rgray_ahead;
    wire [AW:0] rbin_ahead_next = rbin_ahead + 1'b1;
    tmr_reg #(.W(AW+1)) u_rbin  (.clk(rclk), .rst(r_rst), .en(issue), .d(rbin_ahead),  .q(rbin));
    tmr_reg_copies #(.W(AW+1)) u_rgray (.clk(rclk), .rst(r_rst), .en(issue), .d(rgray_ahead), .q(rgray),
                                        .copies(rgray_copies));
    tmr_reg #(.W(AW+1), .INIT({{AW{1'b0}}, 1'b1})) u_rbin_ahead (.clk(rclk), .rst(r_rst), .en(issue),
        .d(rbin_ahead_next), .q(rbin_ahead));
    tmr_reg #(.W(AW+1), .INIT({{AW{1'b0}}, 1'b1})) u_rgray_ahead (.clk(rclk), .rst(r_rst), .en(issue),
        .d((rbin_ahead_next >> 1) ^ rbin_ahead_next), .q(rgray_ahead));

    wire empty_next = issue ? (rgray_ahead == wgray_r) : (rgray == wgray_r);
    tmr_reg #(.W(1), .INIT(1'b1)) u_empty (.clk(rclk), .rst(r_rst), .en(1'b1), .d(empty_next), .q(empty));

    tmr_reg #(.W(1)) u_valid_a (.clk(rclk), .rst(r_rst), .en(1'b1), .d(issue & r_up_int),   .q(valid_a));
    tmr_reg #(.W(1)) u_valid_c (.clk(rclk), .rst(r_rst), .en(1'b1), .d(valid_a & r_up_int), .q(valid_c));
    tmr_reg #(.W(1)) u_valid_d (.clk(rclk), .rst(r_rst), .en(1'b1), .d(valid_c & r_up_int), .q(valid_d));
    tmr_reg #(.W(1)) u_valid_e (.clk(rclk), .rst(r_rst), .en(1'b1), .d(valid_d & r_up_int), .q(valid_e));

    // read address, carried beside the word for the error flags
    reg [CW-1:0] ram_q;
    reg [CW-1:0] word_c;
    reg [AW-1:0] addr_a, addr_c, addr_d, addr_e;
    always @(posedge rclk) begin
        if (issue) begin
            ram_q  <= mem[rbin[AW-1:0]];
            addr_a <= rbin[AW-1:0];
        end
        word_c <= ram_q;
        addr_c <= addr_a;
    end

    wire [R-1:0] syndrome_c;
    wire         parity_c;
    secded_syndrome #(.K(W)) u_syndrome (.word(word_c), .syndrome(syndrome_c), .parity(parity_c));

    reg [W-1:0] raw_d;
    reg [R-1:0] syndrome_d;
    reg         parity_d;
    always @(posedge rclk) begin
        raw_d      <= word_c[W-1:0];
        syndrome_d <= syndrome_c;
        parity_d   <= parity_c;
        addr_d     <= addr_c;
    end

    wire [W-1:0] decoded;
    wire         corrected, uncorrectable;
    secded_correct #(.K(W)) u_correct (.raw(raw_d), .syndrome(syndrome_d), .parity(parity_d),
                                       .data(decoded), .corrected(corrected), .uncorrectable(uncorrectable));

    reg [W+1:0] word_e;
    always @(posedge rclk) begin
        word_e <= {uncorrectable, corrected, decoded};
        addr_e <= addr_d;
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    wire       push = valid_e && r_up_int;
    wire [2:0] head, tail;
    tmr_reg #(.W(4)) u_count (.clk(rclk), .rst(r_rst), .en(1'b1),
                              .d(r_up_int ? out_count + push - pop : 4'd0), .q(out_count));
    tmr_reg #(.W(3)) u_head  (.clk(rclk), .rst(r_rst), .en(1'b1), .d(r_up_int ? head + pop  : 3'd0), .q(head));
    tmr_reg #(.W(3)) u_tail  (.clk(rclk), .rst(r_rst), .en(1'b1), .d(r_up_int ? tail + push : 3'd0), .q(tail));

    reg [W+1:0]  queue      [0:7];
    reg [AW-1:0] queue_addr [0:7];
    always @(posedge rclk)
        if (push) begin
            queue[tail]      <= word_e;
            queue_addr[tail] <= addr_e;
        end

    wire [W+1:0] front = queue[head];

    assign r_up            = r_up_int;
    assign r_valid         = r_up_int && (out_count != 0);
    assign r_data          = front[W-1:0];
    assign r_corrected     = pop && front[W];
    assign r_uncorrectable = pop && front[W+1];
    assign r_addr          = queue_addr[head];
endmodule
