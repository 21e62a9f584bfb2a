// ============================================================================
// host_count.v
// Head event counters in a SEC-DED RAM
// ============================================================================

// Each counter keeps a short triplicated pending count of the events seen
// since its last visit. A sequencer visits one counter a cycle, adds the
// pending count to the RAM word and writes it back corrected, so every word
// is also scrubbed once a pass.

module host_count (
    input  wire         clk,
    input  wire [2:0]   rst,

    // increments per slot {head, index}, three bits each
    input  wire [95:0]  add,

    // read port, one cycle after the address, with the error flags of the
    // port's own copy
    input  wire [4:0]   rd_slot,
    output wire [31:0]  rd_value,
    output wire         rd_corrected,
    output wire         rd_uncorrectable,

    // errors of the update path
    output wire         err_corrected,
    output wire         err_uncorrectable,
    output wire [4:0]   err_slot
);
    // Slots 4, 6, 14 and 15 of each head hold no counter. A pass visits the
    // 24 counter slots and then one of those eight spare words, so every word
    // of both copies is scrubbed and a pass takes 25 cycles. A
    // pending count holds up to 31 events, or 127 for the two RAM error
    // counters, which add up to four a cycle.
    localparam LAST_INDEX = 4'd13;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire [4:0] visit;
    wire [3:0] index = visit[3:0];
    wire       spare_visit = (index == 4'd4) || (index == 4'd6) || (index > LAST_INDEX);
    wire       last_counter = (visit == {1'b1, LAST_INDEX});

    wire [2:0] spare;
    wire [3:0] spare_index = (spare[1:0] == 2'd0) ? 4'd4  :
                             (spare[1:0] == 2'd1) ? 4'd6  :
                             (spare[1:0] == 2'd2) ? 4'd14 : 4'd15;

    wire [3:0] index_next = (index == 4'd3)       ? 4'd5 :
                            (index == 4'd5)       ? 4'd7 :
                            (index == LAST_INDEX) ? 4'd0 : index + 1'b1;
    wire [4:0] visit_next = last_counter ? {spare[2], spare_index} :
                            spare_visit  ? 5'd0 :
                            {visit[4] ^ (index == LAST_INDEX), index_next};

    tmr_reg #(.W(5)) u_visit (.clk(clk), .rst(rst), .en(1'b1), .d(visit_next), .q(visit));
    tmr_reg #(.W(3)) u_spare (.clk(clk), .rst(rst), .en(spare_visit), .d(spare + 1'b1), .q(spare));

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // The pass and the read port read at different addresses, so the RAM is
    // built as two distributed-RAM copies that the pass writes alike: one
    // read by the pass, one by the port. Each copy's errors are found by its
    // own reader, the pass's at its visit and the port's at every read.
    reg  [38:0] store [0:31];
    wire        write_en;
    wire [4:0]  write_slot;
    wire [38:0] write_word;

    // The power-up contents are zero, which is a valid codeword.
    integer i;
    initial
        for (i = 0; i < 32; i = i + 1)
            store[i] = 39'd0;

    always @(posedge clk)
        if (write_en)
            store[write_slot] <= write_word;

    // ------------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------------
    // The word read is registered as a codeword and its slot and the decoded
    // value are triplicated, so a single upset anywhere in the loop is
    // corrected before the next write of that slot.
    wire [4:0] slot_read, slot_add;
    wire       valid_read, valid_add;
    reg [38:0] word_read;

    always @(posedge clk)
        word_read <= store[visit];

    tmr_reg #(.W(5)) u_slot_read  (.clk(clk), .rst(rst), .en(1'b1), .d(visit),     .q(slot_read));

    // the slot read, also as one-hot flags for the pending counts
    wire [31:0] reading;
    tmr_reg #(.W(32), .INIT(32'd1)) u_reading (.clk(clk), .rst(rst), .en(1'b1), .d(32'd1 << visit), .q(reading));
    tmr_reg #(.W(5)) u_slot_add   (.clk(clk), .rst(rst), .en(1'b1), .d(slot_read), .q(slot_add));
    tmr_reg          u_valid_read (.clk(clk), .rst(rst), .en(1'b1), .d(1'b1),      .q(valid_read));
    tmr_reg          u_valid_add  (.clk(clk), .rst(rst), .en(1'b1), .d(valid_read), .q(valid_add));

    wire [31:0] decoded;
    wire        corrected, uncorrectable;
    secded_dec #(.K(32)) u_dec (.word(word_read), .data(decoded), .corrected(corrected),
                                .uncorrectable(uncorrectable));

    // The first pass after a reset starts every counter from zero. The read
    // port shows zero until the last write of that pass has landed.
    wire        sweep, sweep_add, sweep_write;
    wire        pass_end = valid_read && (slot_read == {1'b1, LAST_INDEX});
    tmr_reg #(.INIT(1'b1)) u_sweep       (.clk(clk), .rst(rst), .en(1'b1), .d(sweep && !pass_end), .q(sweep));
    tmr_reg #(.INIT(1'b1)) u_sweep_add   (.clk(clk), .rst(rst), .en(1'b1), .d(sweep),              .q(sweep_add));
    tmr_reg #(.INIT(1'b1)) u_sweep_write (.clk(clk), .rst(rst), .en(1'b1), .d(sweep_add),          .q(sweep_write));

    // Spare words are written back as zero. Their first round after a reset
    // clears them without a report, like the first pass for the counters.
    wire spare_clear, spare_read, spare_quiet;
    tmr_reg #(.INIT(1'b1)) u_spare_clear (.clk(clk), .rst(rst), .en(1'b1),
                                          .d(spare_clear && !(spare_visit && spare == 3'd7)), .q(spare_clear));
    tmr_reg u_spare_read  (.clk(clk), .rst(rst), .en(1'b1), .d(spare_visit),                .q(spare_read));
    tmr_reg u_spare_quiet (.clk(clk), .rst(rst), .en(1'b1), .d(spare_visit && spare_clear), .q(spare_quiet));

    wire [31:0] base;
    tmr_reg #(.W(32)) u_base (.clk(clk), .rst(rst), .en(1'b1), .d((sweep || spare_read) ? 32'd0 : decoded),
                              .q(base));

    // error flags leave registered, a cycle after the decode
    reg       report_corrected, report_uncorrectable;
    reg [4:0] report_slot;
    always @(posedge clk) begin
        report_corrected     <= valid_read && !sweep && !spare_quiet && corrected;
        report_uncorrectable <= valid_read && !sweep && !spare_quiet && uncorrectable;
        report_slot          <= slot_read;
    end
    assign err_corrected     = report_corrected;
    assign err_uncorrectable = report_uncorrectable;
    assign err_slot          = report_slot;

    // ------------------------------------------------------------------------
    // Pending counts
    // ------------------------------------------------------------------------
    wire [6:0]   pending [0:31];
    wire [223:0] pending_picked;

    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : g_slot
            localparam integer SLOT_INDEX = s % 16;
            if (SLOT_INDEX == 4 || SLOT_INDEX == 6 || SLOT_INDEX > LAST_INDEX) begin : g_none
                wire unused_step = &{1'b0, add[3*s +: 3], reading[s]};
                assign pending[s] = 7'd0;
                assign pending_picked[7*s +: 7] = 7'd0;
            end else begin : g_pending
                localparam integer PW = (SLOT_INDEX == 9 || SLOT_INDEX == 10) ? 7 : 5;
                wire [PW-1:0] count;
                wire [PW-1:0] step = {{(PW - 3){1'b0}}, add[3*s +: 3]};
                wire          taken = valid_read && reading[s];
                tmr_reg #(.W(PW)) u_pending (.clk(clk), .rst(rst), .en(1'b1),
                                             .d(taken ? step : count + step), .q(count));
                assign pending[s] = {{(7 - PW){1'b0}}, count};
                assign pending_picked[7*s +: 7] = pending[s] & {7{reading[s]}};
            end
        end
    endgenerate

    // the pending count is taken beside the decode and added a cycle later
    reg  [6:0] pending_read;
    integer p;
    always @(*) begin
        pending_read = 7'd0;
        for (p = 0; p < 32; p = p + 1)
            pending_read = pending_read | pending_picked[7*p +: 7];
    end

    wire [6:0] pending_taken;
    tmr_reg #(.W(7)) u_pending_taken (.clk(clk), .rst(rst), .en(1'b1), .d(pending_read), .q(pending_taken));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (rst == 3'b000 && reading != (32'd1 << slot_read))
            $error("%m: one-hot slot differs from the slot read");
    /* verilator lint_on SYNCASYNCNET */
`endif

    wire [31:0] sum = base + {25'd0, pending_taken};
    wire [38:0] sum_word;
    secded_enc #(.K(32)) u_enc (.data(sum), .word(sum_word));

    // The new word is held a cycle as a codeword before its write, so the
    // adder and the encoder stay off the RAM's write port. An upset there is
    // a single-bit error that the next visit corrects. The slot and the
    // enable are triplicated, because a false one would write a valid word
    // into another counter.
    reg [38:0] word_held;
    always @(posedge clk)
        word_held <= sum_word;

    tmr_reg #(.W(5)) u_slot_write  (.clk(clk), .rst(rst), .en(1'b1), .d(slot_add),  .q(write_slot));
    tmr_reg          u_valid_write (.clk(clk), .rst(rst), .en(1'b1), .d(valid_add), .q(write_en));
    assign write_word = word_held;

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    // A read returns the count as of the slot's last visit, at most one pass
    // and the pipeline behind, and zero until the first pass has ended.
    wire [38:0] word_port = store[rd_slot];
    wire [5:0]  syndrome_port;
    wire        parity_port;
    secded_syndrome #(.K(32)) u_port_syndrome (.word(word_port), .syndrome(syndrome_port), .parity(parity_port));

    reg [31:0] raw_held;
    reg [5:0]  syndrome_held;
    reg        parity_held;
    reg        port_zero;
    always @(posedge clk) begin
        raw_held      <= word_port[31:0];
        syndrome_held <= syndrome_port;
        parity_held   <= parity_port;
        port_zero     <= sweep_write;
    end

    // An upset of the port's copy is seen only here: the pass reads the other
    // copy and rewrites this one without reading it. The flags go out with
    // the value, and a report is made for each read that is taken.
    wire [31:0] port_value;
    wire        port_corrected, port_uncorrectable;
    secded_correct #(.K(32)) u_port_correct (.raw(raw_held), .syndrome(syndrome_held), .parity(parity_held),
                                             .data(port_value), .corrected(port_corrected),
                                             .uncorrectable(port_uncorrectable));

    assign rd_value         = port_zero ? 32'd0 : port_value;
    assign rd_corrected     = !port_zero && port_corrected;
    assign rd_uncorrectable = !port_zero && port_uncorrectable;
endmodule
