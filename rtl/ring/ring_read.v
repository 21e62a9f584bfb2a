// ============================================================================
// ring_read.v
// Ring unit decode and packet output to link
// ============================================================================

module ring_read (
    input  wire         clk,
    input  wire [2:0]   rst,

    input  wire         start,
    input  wire [18:0]  start_unit,
    input  wire         word_valid,
    input  wire [15:0]  word,
    input  wire         word_bad,
    output wire         busy,

    input  wire         link_up,
    input  wire [9:0]   link_level,
    output wire         link_valid,
    output wire [60:0]  link_data,

    output wire         commit,
    output wire [4:0]   commit_units,
    output wire         push_head,
    output wire [15:0]  push_events,
    output wire         flush,

    output wire         err_valid,
    output wire [1:0]   err_type,
    output wire [15:0]  err_addr
);
    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Protected state
    // ------------------------------------------------------------------------
    wire [3:0]  word_idx;
    wire [18:0] unit_addr, hold_addr;
    wire        hold_valid, hold_half, hold_bad, collect_bad;
    wire        dec_valid;
    wire [3:0]  acc_n;
    wire        in_pkt, sop_pending, discard;
    wire [8:0]  remaining;
    wire [4:0]  pkt_units;
    wire        pkt_head;
    wire [15:0] pkt_events;

    reg  [3:0]  word_idx_n;
    reg  [18:0] unit_addr_n, hold_addr_n;
    reg         hold_valid_n, hold_half_n, hold_bad_n, collect_bad_n;
    reg         dec_valid_n;
    reg  [3:0]  acc_n_n;
    reg         in_pkt_n, sop_pending_n, discard_n;
    reg  [8:0]  remaining_n;
    reg  [4:0]  pkt_units_n;
    reg         pkt_head_n;
    reg  [15:0] pkt_events_n;

    tmr_reg #(.W(4))  u_word_idx   (.clk(clk), .rst(rst), .en(1'b1), .d(word_idx_n),   .q(word_idx));
    tmr_reg #(.W(19)) u_unit_addr  (.clk(clk), .rst(rst), .en(1'b1), .d(unit_addr_n),  .q(unit_addr));
    tmr_reg #(.W(19)) u_hold_addr  (.clk(clk), .rst(rst), .en(1'b1), .d(hold_addr_n),  .q(hold_addr));
    tmr_reg #(.W(4))  u_hold       (.clk(clk), .rst(rst), .en(1'b1), .d({hold_valid_n, hold_half_n, hold_bad_n, collect_bad_n}),
                                    .q({hold_valid, hold_half, hold_bad, collect_bad}));
    tmr_reg #(.W(1))  u_dec_valid  (.clk(clk), .rst(rst), .en(1'b1), .d(dec_valid_n),  .q(dec_valid));
    tmr_reg #(.W(4))  u_acc_n      (.clk(clk), .rst(rst), .en(1'b1), .d(acc_n_n),      .q(acc_n));
    tmr_reg #(.W(3))  u_pkt_flags  (.clk(clk), .rst(rst), .en(1'b1), .d({in_pkt_n, sop_pending_n, discard_n}), .q({in_pkt, sop_pending, discard}));
    tmr_reg #(.W(9))  u_remaining  (.clk(clk), .rst(rst), .en(1'b1), .d(remaining_n),  .q(remaining));
    tmr_reg #(.W(5))  u_pkt_units  (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_units_n),  .q(pkt_units));
    tmr_reg #(.W(1))  u_pkt_head   (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_head_n),   .q(pkt_head));
    tmr_reg #(.W(16)) u_pkt_events (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_events_n), .q(pkt_events));

    // A word is pushed only while the link FIFO had room for twelve more a
    // cycle ago. This stands for its ready, whose full compare is too slow
    // for the unpacker, and a burst starts only with room for all its words.
    wire link_room;
    tmr_reg #(.W(1)) u_link_room (.clk(clk), .rst(rst), .en(1'b1), .d(link_level <= 10'd500), .q(link_room));

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------
    reg  [127:0] shift;
    reg  [143:0] hold;
    reg  [63:0]  dec_data;
    reg          dec_first, dec_unc;
    reg  [111:0] acc;

    // ------------------------------------------------------------------------
    // Half decode
    // ------------------------------------------------------------------------
    wire [71:0] half_word = hold_half ? {hold[7:0], hold[71:8]} : {hold[79:72], hold[143:80]};
    wire [63:0] half_data;
    wire        half_corrected, half_uncorrectable;
    secded_dec #(.K(64)) u_dec (.word(half_word), .data(half_data),
                                .corrected(half_corrected), .uncorrectable(half_uncorrectable));
    wire        half_unc = half_uncorrectable || hold_bad;
    wire        half_corr = half_corrected && !hold_bad;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    wire [15:0] hdr_length = dec_data[47:32];
    wire [8:0]  hdr_total  = hdr_length[8:0] + 9'd16;
    wire        hdr_bad    = dec_unc || (hdr_length > 16'd240);

    reg         unit_done, decode, take_half, drop_half, emit, eop, do_flush;
    reg  [3:0]  take_bytes, base_n;
    reg  [111:0] shifted, incoming, keep;
    reg  [63:0] masked;
    integer     i;

    always @* begin
        word_idx_n    = word_idx;
        unit_addr_n   = unit_addr;
        hold_addr_n   = hold_addr;
        hold_valid_n  = hold_valid;
        hold_half_n   = hold_half;
        hold_bad_n    = hold_bad;
        collect_bad_n = collect_bad;
        dec_valid_n   = dec_valid;
        acc_n_n       = acc_n;
        in_pkt_n      = in_pkt;
        sop_pending_n = sop_pending;
        discard_n     = discard;
        remaining_n   = remaining;
        pkt_units_n   = pkt_units;
        pkt_head_n    = pkt_head;
        pkt_events_n  = pkt_events;

        unit_done  = 1'b0;
        decode     = 1'b0;
        take_half  = 1'b0;
        drop_half  = 1'b0;
        emit       = 1'b0;
        eop        = 1'b0;
        do_flush   = 1'b0;
        take_bytes = 4'd0;

        // word collection
        if (word_valid && !discard) begin
            word_idx_n = (word_idx == 4'd8) ? 4'd0 : word_idx + 4'd1;
            collect_bad_n = (word_idx == 4'd8) ? 1'b0 : (collect_bad || word_bad);
            if (word_idx == 4'd8) begin
                unit_done = 1'b1;
                unit_addr_n = unit_addr + 19'd1;
            end
        end

        // unpack: emit first, then take a half when room remains
        if (acc_n >= 4'd7 || (in_pkt && remaining == 9'd0 && acc_n != 4'd0)) begin
            emit = 1'b1;
            eop  = (remaining == 9'd0) && (acc_n <= 4'd7);
        end
        if (emit && !(link_room && link_up))
            emit = 1'b0;

        if (dec_valid && !discard) begin
            if (!dec_first && (!in_pkt || remaining == 9'd0)) begin
                drop_half = 1'b1;
            end else if (!in_pkt) begin
                if (acc_n == 4'd0) begin
                    if (hdr_bad) begin
                        do_flush = 1'b1;
                    end else begin
                        take_half     = 1'b1;
                        in_pkt_n      = 1'b1;
                        sop_pending_n = 1'b1;
                        pkt_units_n   = hdr_total[8:4] + {4'd0, |hdr_total[3:0]};
                        pkt_head_n    = dec_data[56];
                        pkt_events_n  = dec_data[31:16];
                        take_bytes    = 4'd8;
                    end
                end
            end else if (remaining != 9'd0 && ((emit ? acc_n - 4'd7 : acc_n) < 4'd7)) begin
                take_half  = 1'b1;
                take_bytes = (remaining >= 9'd8) ? 4'd8 : remaining[3:0];
            end
        end

        if (take_half)
            remaining_n = (in_pkt ? remaining : hdr_total) - {5'd0, take_bytes};

        if (emit) begin
            sop_pending_n = 1'b0;
            if (eop)
                in_pkt_n = 1'b0;
        end

        base_n  = emit ? ((acc_n >= 4'd7) ? acc_n - 4'd7 : 4'd0) : acc_n;
        acc_n_n = base_n + (take_half ? take_bytes : 4'd0);

        // decode stage
        if (dec_valid && (take_half || drop_half || discard))
            dec_valid_n = 1'b0;
        if (hold_valid && (!dec_valid || !dec_valid_n)) begin
            decode      = 1'b1;
            dec_valid_n = 1'b1;
            hold_half_n = ~hold_half;
            if (hold_half)
                hold_valid_n = 1'b0;
        end
        if (unit_done) begin
            hold_valid_n = 1'b1;
            hold_half_n  = 1'b0;
            hold_bad_n   = collect_bad || word_bad;
            hold_addr_n  = unit_addr;
        end

        // restart on a new burst, a link reset or a framing loss
        if (start) begin
            discard_n     = 1'b0;
            word_idx_n    = 4'd0;
            collect_bad_n = 1'b0;
            unit_addr_n = start_unit;
        end
        if (do_flush || !link_up) begin
            discard_n     = !start;
            word_idx_n    = 4'd0;
            hold_valid_n  = 1'b0;
            dec_valid_n   = 1'b0;
            acc_n_n       = 4'd0;
            in_pkt_n      = 1'b0;
            sop_pending_n = 1'b0;
            remaining_n   = 9'd0;
        end
    end

    always @(posedge clk) begin
        if (word_valid)
            shift <= {shift[111:0], word};
        if (unit_done)
            hold <= {shift, word};
        if (decode) begin
            dec_data  <= half_data;
            dec_first <= !hold_half;
            dec_unc   <= half_unc;
        end
    end

    always @* begin
        shifted = emit ? {acc[55:0], 56'd0} : acc;
        for (i = 0; i < 8; i = i + 1)
            masked[63 - 8*i -: 8] = (i < take_bytes) ? dec_data[63 - 8*i -: 8] : 8'd0;
        incoming = {masked, 48'd0} >> {base_n, 3'd0};
        keep     = ~({112{1'b1}} >> {base_n, 3'd0});
    end

    // bytes past the count are masked, so the register needs no reset
    always @(posedge clk)
        acc <= take_half ? ((shifted & keep) | incoming) : shifted;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    wire [2:0] count = (acc_n >= 4'd7) ? 3'd6 : acc_n[2:0] - 3'd1;

    assign link_valid   = emit && !reset;
    assign link_data    = {sop_pending, eop, count, acc[111:56]};
    assign commit       = emit && eop && !reset;
    assign commit_units = pkt_units;
    assign push_head    = pkt_head;
    assign push_events  = pkt_events;
    assign flush        = do_flush && !reset;
    assign busy         = (word_idx != 4'd0) || hold_valid || dec_valid;

    reg        err_pending;
    reg [1:0]  err_kind;
    reg [15:0] err_unit;
    always @(posedge clk) begin
        err_pending <= decode && !discard && !reset && (half_corr || half_unc);
        err_kind    <= half_unc ? 2'd2 : 2'd1;
        err_unit    <= hold_addr[15:0];
    end
    assign err_valid = err_pending;
    assign err_type  = err_kind;
    assign err_addr  = err_unit;
endmodule
