// ============================================================================
// ring_read.v
// Ring unit decode and packet output to link
// ============================================================================

module ring_read #(
    parameter RING_UNITS = 466033
) (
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
    output wire [19:0]  commit_less,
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
    wire        in_valid;
    wire [3:0]  word_idx;
    wire [18:0] unit_addr, hold_addr, code_addr;
    wire        hold_valid, hold_half, hold_bad, collect_bad;
    wire        code_valid, dec_valid, dec_fresh, dec_load, code_load;
    wire [3:0]  acc_n;
    wire        in_pkt, sop_pending, discard, rem_zero;
    wire [8:0]  remaining;
    wire [4:0]  pkt_units;
    wire        pkt_head;
    wire [15:0] pkt_events;

    reg  [3:0]  word_idx_n;
    reg  [18:0] unit_addr_n, hold_addr_n, code_addr_n;
    reg         hold_valid_n, hold_half_n, hold_bad_n, collect_bad_n;
    reg         code_valid_n, dec_valid_n;
    reg  [3:0]  acc_n_n;
    reg         in_pkt_n, sop_pending_n, discard_n, rem_zero_n;
    reg  [8:0]  remaining_n;
    reg  [4:0]  pkt_units_n;
    reg         pkt_head_n;
    reg  [15:0] pkt_events_n;

    tmr_reg #(.W(1))  u_in_valid   (.clk(clk), .rst(rst), .en(1'b1), .d(word_valid && !reset), .q(in_valid));
    tmr_reg #(.W(4))  u_word_idx   (.clk(clk), .rst(rst), .en(1'b1), .d(word_idx_n),   .q(word_idx));
    tmr_reg #(.W(19)) u_unit_addr  (.clk(clk), .rst(rst), .en(1'b1), .d(unit_addr_n),  .q(unit_addr));
    tmr_reg #(.W(19)) u_hold_addr  (.clk(clk), .rst(rst), .en(1'b1), .d(hold_addr_n),  .q(hold_addr));
    tmr_reg #(.W(19)) u_code_addr  (.clk(clk), .rst(rst), .en(1'b1), .d(code_addr_n),  .q(code_addr));
    tmr_reg #(.W(4))  u_hold       (.clk(clk), .rst(rst), .en(1'b1), .d({hold_valid_n, hold_half_n, hold_bad_n, collect_bad_n}),
                                    .q({hold_valid, hold_half, hold_bad, collect_bad}));
    tmr_reg #(.W(3))  u_stage_valid (.clk(clk), .rst(rst), .en(1'b1), .d({code_valid_n, dec_valid_n, dec_load}),
                                     .q({code_valid, dec_valid, dec_fresh}));
    tmr_reg #(.W(4))  u_acc_n      (.clk(clk), .rst(rst), .en(1'b1), .d(acc_n_n),      .q(acc_n));
    tmr_reg #(.W(4))  u_pkt_flags  (.clk(clk), .rst(rst), .en(1'b1), .d({in_pkt_n, sop_pending_n, discard_n, rem_zero_n}),
                                    .q({in_pkt, sop_pending, discard, rem_zero}));
    tmr_reg #(.W(9))  u_remaining  (.clk(clk), .rst(rst), .en(1'b1), .d(remaining_n),  .q(remaining));
    tmr_reg #(.W(5))  u_pkt_units  (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_units_n),  .q(pkt_units));
    tmr_reg #(.W(1))  u_pkt_head   (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_head_n),   .q(pkt_head));
    tmr_reg #(.W(16)) u_pkt_events (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_events_n), .q(pkt_events));

    // A word is pushed only while the link FIFO had room for twelve more a
    // cycle ago. This stands for its ready, whose full compare is too slow
    // for the unpacker, and a burst starts only with room for all its words.
    wire link_room;
    tmr_reg #(.W(1)) u_link_room (.clk(clk), .rst(rst), .en(1'b1), .d(link_level <= 10'd500), .q(link_room));

    wire        commit_q, flush_q;
    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------
    reg  [15:0]  in_word;
    reg          in_bad;
    reg  [127:0] shift;
    reg  [143:0] hold;
    reg  [63:0]  code_raw;
    reg  [6:0]   code_syndrome;
    reg          code_parity, code_first, code_bad;
    reg  [63:0]  dec_data;
    reg          dec_first, dec_unc, head_bad;
    reg  [111:0] acc;
    // unprotected copy of the byte count that steers only the byte shifter
    reg  [3:0]   fill;

    always @(posedge clk) begin
        in_word <= word;
        in_bad  <= word_bad;
    end

    // ------------------------------------------------------------------------
    // Half decode
    // ------------------------------------------------------------------------
    // The syndromes of both halves are formed from the bus words and held
    // beside the unit, so the half select only picks a result. The
    // correction follows in the next stage.
    wire [143:0] unit_word = {shift, in_word};
    wire [6:0]   first_syndrome, second_syndrome;
    wire         first_parity, second_parity;
    ring_syndrome #(.K(64)) u_syndrome_first (.word({unit_word[79:72], unit_word[143:80]}),
                                              .syndrome(first_syndrome), .parity(first_parity));
    ring_syndrome #(.K(64)) u_syndrome_second (.word({unit_word[7:0], unit_word[71:8]}),
                                               .syndrome(second_syndrome), .parity(second_parity));

    reg  [7:0]  hold_check_first, hold_check_second;
    wire [63:0] half_raw   = hold_half ? hold[71:8] : hold[143:80];
    wire [7:0]  half_check = hold_half ? hold_check_second : hold_check_first;

`ifndef SYNTHESIS
    wire [6:0] held_syndrome;
    wire       held_parity;
    ring_syndrome #(.K(64)) u_syndrome_check (
        .word(hold_half ? {hold[7:0], hold[71:8]} : {hold[79:72], hold[143:80]}),
        .syndrome(held_syndrome), .parity(held_parity));
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && code_load && half_check !== {held_parity, held_syndrome})
            $error("%m: held syndrome differs from the held half");
    /* verilator lint_on SYNCASYNCNET */
`endif

    wire [63:0] half_data;
    wire        half_corrected, half_uncorrectable;
    ring_correct #(.K(64)) u_correct (.raw(code_raw), .syndrome(code_syndrome), .parity(code_parity),
                                      .data(half_data), .corrected(half_corrected),
                                      .uncorrectable(half_uncorrectable));
    wire        half_unc  = half_uncorrectable || code_bad;
    wire        half_corr = half_corrected && !code_bad;

    // ------------------------------------------------------------------------
    // Unpacker decisions
    // ------------------------------------------------------------------------
    // Every decision is taken from registered state. A half is taken only
    // while fewer than seven bytes wait, so a cycle either emits or takes,
    // and a unit (nine bus words) always leaves in fewer cycles than it
    // arrives in. The header check is registered, so a header waits one
    // cycle in the decode stage before it is judged.
    wire [8:0]  hdr_total  = dec_data[40:32] + 9'd16;

    // acc_n = 0 and acc_n >= 7 are registered beside the count, each formed
    // for every outcome below and selected with it.
    wire acc_zero, acc_ge7;
    reg  acc_zero_n, acc_ge7_n;
    tmr_reg #(.W(2), .INIT(2'b10)) u_acc_flags (.clk(clk), .rst(rst), .en(1'b1),
        .d({acc_zero_n, acc_ge7_n}), .q({acc_zero, acc_ge7}));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && (acc_zero != (acc_n == 4'd0) || acc_ge7 != (acc_n >= 4'd7)))
            $error("%m: byte count flags differ from the count");
    /* verilator lint_on SYNCASYNCNET */
`endif
    wire rem_ge8  = |remaining[8:3];
    wire rem_gt8  = |remaining[8:4] || (remaining[3] && |remaining[2:0]);

    // The link FIFO's up flag settles late, so it only gates the push and
    // the commit. Everything else that an emit moves is cleared by the
    // link-down restart below in the same cycle.
    wire emit_want = acc_ge7 || (in_pkt && rem_zero && !acc_zero);
    wire emit_ok   = emit_want && link_room && !reset;
    wire emit      = emit_ok && link_up;
    wire eop       = rem_zero && (acc_n <= 4'd7);
    wire end_ok    = emit_ok && eop;
    wire emit_end  = end_ok && link_up;

    // take decisions kept whole, each reaching the count once
    wire half_live  = dec_valid && !discard && !flush_q;
    wire drop_half  = half_live && !dec_first && (!in_pkt || rem_zero);
    wire head_ready = half_live && !dec_fresh && dec_first && !in_pkt && acc_zero;
    (* keep *) wire take_head = head_ready && !head_bad;
    wire do_flush   = head_ready && head_bad && !reset;
    (* keep *) wire take_body = half_live && in_pkt && !rem_zero && !acc_ge7;
    wire take_half  = take_head || take_body;

    // The end of a packet and a framing flush reach the controller and the
    // counters one cycle after the unpacker acts, so neither feeds a pointer
    // add in the cycle it is decided. Both keep their order. The packet's
    // units less the ring size go with it, for the controller's wrapped add,
    // and all of it is zero outside a commit.
    wire [41:0] commit_info;
    tmr_reg #(.W(2))  u_report (.clk(clk), .rst(rst), .en(1'b1), .d({emit_end, do_flush}), .q({commit_q, flush_q}));
    tmr_reg #(.W(42)) u_commit_info (.clk(clk), .rst(rst), .en(1'b1),
        .d(emit_end ? {{15'd0, pkt_units} - RING_UNITS[19:0], pkt_units, pkt_head, pkt_events} : 42'd0),
        .q(commit_info));

    wire [3:0] body_bytes = rem_ge8 ? 4'd8 : remaining[3:0];
    wire [3:0] body_fill  = acc_n + body_bytes;
    wire [3:0] emit_fill  = acc_ge7 ? acc_n - 4'd7 : 4'd0;
    wire [8:0] body_left  = rem_gt8 ? remaining - 9'd8 : 9'd0;
    wire [8:0] head_left  = hdr_total - 9'd8;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    wire unit_done = in_valid && !discard && (word_idx == 4'd8);

    // one restart net, so the link FIFO's late up flag has few loads here
    (* keep *) wire restart = flush_q || !link_up;
    assign dec_load  = code_valid && !dec_valid;
    assign code_load = hold_valid && !code_valid;

    always @* begin
        word_idx_n    = word_idx;
        unit_addr_n   = unit_addr;
        hold_addr_n   = hold_addr;
        code_addr_n   = code_addr;
        hold_valid_n  = hold_valid;
        hold_half_n   = hold_half;
        hold_bad_n    = hold_bad;
        collect_bad_n = collect_bad;
        code_valid_n  = code_valid;
        dec_valid_n   = dec_valid;
        acc_n_n       = acc_n;
        acc_zero_n    = acc_zero;
        acc_ge7_n     = acc_ge7;
        in_pkt_n      = in_pkt;
        sop_pending_n = sop_pending;
        discard_n     = discard;
        rem_zero_n    = rem_zero;
        remaining_n   = remaining;
        pkt_units_n   = pkt_units;
        pkt_head_n    = pkt_head;
        pkt_events_n  = pkt_events;

        // word collection
        if (in_valid && !discard) begin
            word_idx_n    = unit_done ? 4'd0 : word_idx + 4'd1;
            collect_bad_n = unit_done ? 1'b0 : (collect_bad || in_bad);
        end
        if (unit_done)
            unit_addr_n = unit_addr + 19'd1;

        // Each stage loads only while the next one was empty, so no stage
        // waits on a decision made in the same cycle.
        if (dec_valid && (take_half || drop_half || discard))
            dec_valid_n = 1'b0;
        if (dec_load) begin
            code_valid_n = 1'b0;
            dec_valid_n  = 1'b1;
        end
        if (code_load) begin
            code_valid_n = 1'b1;
            code_addr_n  = hold_addr;
            hold_half_n  = ~hold_half;
            if (hold_half)
                hold_valid_n = 1'b0;
        end
        if (unit_done) begin
            hold_valid_n = 1'b1;
            hold_half_n  = 1'b0;
            hold_bad_n   = collect_bad || in_bad;
            hold_addr_n  = unit_addr;
        end

        // unpacker
        if (take_head) begin
            in_pkt_n      = 1'b1;
            sop_pending_n = 1'b1;
            remaining_n   = head_left;
            rem_zero_n    = 1'b0;
            pkt_units_n   = hdr_total[8:4] + {4'd0, |hdr_total[3:0]};
            pkt_head_n    = dec_data[56];
            pkt_events_n  = dec_data[31:16];
        end
        if (take_body) begin
            remaining_n = body_left;
            rem_zero_n  = !rem_gt8;
        end
        if (take_head) begin
            acc_n_n    = 4'd8;
            acc_zero_n = 1'b0;
            acc_ge7_n  = 1'b1;
        end
        // A body half always adds bytes, since fewer than seven wait and the
        // packet has some left. An emit leaves acc_n - 7 when seven or more
        // wait, and nothing otherwise.
        if (take_body) begin
            acc_n_n    = body_fill;
            acc_zero_n = 1'b0;
            acc_ge7_n  = rem_ge8 || ({1'b0, acc_n[2:0]} + {1'b0, remaining[2:0]} >= 4'd7);
        end
        if (emit_ok) begin
            acc_n_n       = emit_fill;
            acc_zero_n    = !acc_ge7 || (acc_n == 4'd7);
            acc_ge7_n     = (acc_n >= 4'd14);
            sop_pending_n = 1'b0;
            if (eop)
                in_pkt_n = 1'b0;
        end

        // restart on a new burst, a link reset or a framing loss
        if (start) begin
            discard_n     = 1'b0;
            word_idx_n    = 4'd0;
            collect_bad_n = 1'b0;
            unit_addr_n   = start_unit;
        end
        if (restart) begin
            discard_n     = !start;
            word_idx_n    = 4'd0;
            hold_valid_n  = 1'b0;
            code_valid_n  = 1'b0;
            dec_valid_n   = 1'b0;
            acc_n_n       = 4'd0;
            acc_zero_n    = 1'b1;
            acc_ge7_n     = 1'b0;
            in_pkt_n      = 1'b0;
            sop_pending_n = 1'b0;
            remaining_n   = 9'd0;
            rem_zero_n    = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (in_valid)
            shift <= {shift[111:0], in_word};
        if (unit_done) begin
            hold              <= unit_word;
            hold_check_first  <= {first_parity, first_syndrome};
            hold_check_second <= {second_parity, second_syndrome};
        end
        if (code_load) begin
            code_raw      <= half_raw;
            code_syndrome <= half_check[6:0];
            code_parity   <= half_check[7];
            code_first    <= !hold_half;
            code_bad      <= hold_bad;
        end
        if (dec_load) begin
            dec_data  <= half_data;
            dec_first <= code_first;
            dec_unc   <= half_unc;
        end
        head_bad <= dec_unc || (dec_data[47:32] > 16'd240);
    end

    // Bytes past the count are left in the accumulator and cleared on the
    // way out, so the shifter depends only on the registered count.
    wire [111:0] incoming = {dec_data, 48'd0} >> {fill, 3'd0};
    wire [111:0] keep     = ~({112{1'b1}} >> {fill, 3'd0});

    always @(posedge clk) begin
        if (take_half)
            acc <= (acc & keep) | incoming;
        else if (emit)
            acc <= {acc[55:0], 56'd0};
        fill <= acc_n_n;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    wire [2:0]  count = acc_ge7 ? 3'd6 : acc_n[2:0] - 3'd1;
    reg  [55:0] out_bytes;
    integer     i;
    always @* begin
        for (i = 0; i < 7; i = i + 1)
            out_bytes[55 - 8*i -: 8] = (acc_ge7 || i < acc_n) ? acc[111 - 8*i -: 8] : 8'd0;
    end

    // the link FIFO write is registered to keep the unpacker off its pointers
    wire       push;
    reg [60:0] push_data;
    tmr_reg #(.W(1)) u_push (.clk(clk), .rst(rst), .en(1'b1), .d(emit), .q(push));
    always @(posedge clk)
        push_data <= {sop_pending, eop, count, out_bytes};

    assign link_valid   = push && !reset;
    assign link_data    = push_data;
    assign commit       = commit_q && !reset;
    assign commit_less  = commit_info[41:22];
    assign commit_units = commit_info[21:17];
    assign push_head    = commit_info[16];
    assign push_events  = commit_info[15:0];
    assign flush        = flush_q && !reset;
    // Busy is registered, so it falls a cycle late and a read start can wait
    // one cycle more. It rises only with the words of a read, eight cycles
    // or more before that read's own burst ends, so it is never late there.
    wire busy_now = in_valid || (word_idx != 4'd0) || hold_valid || code_valid || dec_valid;
    wire busy_q;
    tmr_reg #(.W(1)) u_busy (.clk(clk), .rst(rst), .en(1'b1), .d(busy_now), .q(busy_q));
    assign busy = busy_q;

`ifndef SYNTHESIS
    // the start was decided in the cycle before it arrives here
    reg busy_before;
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        busy_before <= busy_now;
        if (!reset && start && busy_before === 1'b1)
            $error("%m: read started while the unpacker was busy");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    reg        err_pending;
    reg [1:0]  err_kind;
    reg [15:0] err_unit;
    always @(posedge clk) begin
        err_pending <= dec_load && !discard && !reset && (half_corr || half_unc);
        err_kind    <= half_unc ? 2'd2 : 2'd1;
        err_unit    <= code_addr[15:0];
    end
    assign err_valid = err_pending;
    assign err_type  = err_kind;
    assign err_addr  = err_unit;
endmodule
