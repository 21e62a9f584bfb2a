// ============================================================================
// ring_input.v
// Packet intake, unit packing and staging slots
// ============================================================================

module ring_input (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire         open,

    input  wire         a_valid,
    output wire         a_ready,
    input  wire [60:0]  a_data,
    input  wire         a_up,
    input  wire         b_valid,
    output wire         b_ready,
    input  wire [60:0]  b_data,
    input  wire         b_up,

    output wire         stage_we,
    output wire [5:0]   stage_waddr,
    output wire [71:0]  stage_wdata,

    output wire         slot_ready,
    output wire         slot_index,
    output wire [4:0]   slot_units,
    output wire [7:0]   slot_words,
    output wire         slot_head,
    output wire [15:0]  slot_events,
    input  wire         slot_release,

    output wire         accept_valid,
    output wire         accept_head,
    output wire [15:0]  accept_events,
    output wire         discard_valid,
    output wire         discard_head,
    output wire [15:0]  discard_events
);
    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] FILL  = 2'd1;
    localparam [1:0] FLUSH = 2'd2;
    localparam [1:0] SKIP  = 2'd3;

    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Protected state
    // ------------------------------------------------------------------------
    wire [1:0]  state;
    wire        cur, rr;
    wire [5:0]  half_idx;
    wire [3:0]  acc_n;
    wire [15:0] cur_events, cur_events_d;
    wire        fill_slot, drain_slot;
    wire [1:0]  slot_full;
    wire [29:0] meta0, meta1;

    reg  [1:0]  state_n;
    reg         cur_n, rr_n;
    reg  [5:0]  half_idx_n;
    reg         fill_slot_n;
    reg  [1:0]  slot_full_n;
    reg  [3:0]  acc_next;

    // The slot write at the end of a flush comes from a flag registered a
    // cycle ahead. A packet enters FLUSH with at least one byte waiting, so
    // the flag only has to follow the count and the half index through
    // FLUSH, where both depend on registered state alone.
    wire meta_we;

    tmr_reg #(.W(2))  u_state      (.clk(clk), .rst(rst), .en(1'b1), .d(state_n),      .q(state));
    tmr_reg #(.W(1))  u_cur        (.clk(clk), .rst(rst), .en(1'b1), .d(cur_n),        .q(cur));
    tmr_reg #(.W(1))  u_rr         (.clk(clk), .rst(rst), .en(1'b1), .d(rr_n),         .q(rr));
    tmr_reg #(.W(6))  u_half_idx   (.clk(clk), .rst(rst), .en(1'b1), .d(half_idx_n),   .q(half_idx));
    tmr_reg #(.W(4))  u_acc_n      (.clk(clk), .rst(rst), .en(1'b1), .d(acc_next),     .q(acc_n));
    tmr_reg #(.W(16)) u_cur_events (.clk(clk), .rst(rst), .en(1'b1), .d(cur_events_d), .q(cur_events));
    tmr_reg #(.W(1))  u_fill_slot  (.clk(clk), .rst(rst), .en(1'b1), .d(fill_slot_n),  .q(fill_slot));
    tmr_reg #(.W(1))  u_drain_slot (.clk(clk), .rst(rst), .en(slot_release), .d(~drain_slot), .q(drain_slot));
    tmr_reg #(.W(2))  u_slot_full  (.clk(clk), .rst(rst), .en(1'b1), .d(slot_full_n),  .q(slot_full));

    // slot metadata: bus words, units, head, events
    wire [29:0] meta_d = {{half_idx[5:1], 3'd0} + {3'd0, half_idx[5:1]}, half_idx[5:1], cur, cur_events};
    tmr_reg #(.W(30)) u_meta0 (.clk(clk), .rst(rst), .en(meta_we && !fill_slot), .d(meta_d), .q(meta0));
    tmr_reg #(.W(30)) u_meta1 (.clk(clk), .rst(rst), .en(meta_we &&  fill_slot), .d(meta_d), .q(meta1));

    wire flush_emit  = (acc_n != 4'd0) || half_idx[0];
    wire flush_cut   = flush_emit && (half_idx == 6'd32);
    wire flush_empty = !(acc_n[3] && (half_idx != 6'd32)) || (acc_n[2:0] == 3'd0);
    wire flush_even  = flush_emit ? half_idx[0] : !half_idx[0];
    tmr_reg #(.W(1)) u_meta_we (.clk(clk), .rst(rst), .en(1'b1),
        .d((state == FLUSH) && !meta_we && !flush_cut && flush_empty && flush_even), .q(meta_we));

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!reset && meta_we != ((state == FLUSH) && (acc_n == 4'd0) && !half_idx[0]))
            $error("%m: slot write flag differs from the flush state");
    /* verilator lint_on SYNCASYNCNET */
`endif

    // The drain slot's flag, metadata and length in bus words are held in
    // registers of their own, loaded with the values the slot will have in
    // the next cycle. The burst plan then reads them without the slot mux,
    // and a new slot's length always arrives with its ready flag.
    wire        drain_next = slot_release ? ~drain_slot : drain_slot;
    wire [1:0]  slot_left  = slot_full & ~({slot_release && drain_slot, slot_release && !drain_slot});
    (* keep *) wire        drain_fill  = meta_we && (drain_next == fill_slot);
    (* keep *) wire        drain_kept  = slot_left[drain_next];
    (* keep *) wire [29:0] drain_stays = drain_next ? meta1 : meta0;
    wire [29:0] drain_meta;
    wire        drain_full;
    tmr_reg #(.W(31)) u_drain (.clk(clk), .rst(rst), .en(1'b1),
        .d({drain_kept || drain_fill, drain_fill ? meta_d : drain_stays}),
        .q({drain_full, drain_meta}));

    // The intake is open and the fill slot free, registered from the next
    // slot state. open is taken a cycle late, which only delays the first
    // packet after training.
    wire idle_room;
    tmr_reg #(.W(1)) u_idle_room (.clk(clk), .rst(rst), .en(1'b1), .d(open && !slot_full_n[fill_slot_n]),
                                  .q(idle_room));

`ifndef SYNTHESIS
    reg open_before;
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        open_before <= open;
        if (!reset && idle_room != (open_before && !slot_full[fill_slot]))
            $error("%m: intake room flag differs from the slot state");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------
    wire        sel_valid = cur ? b_valid : a_valid;
    wire [60:0] sel_data  = cur ? b_data  : a_data;
    wire        sel_up    = cur ? b_up    : a_up;
    wire        pick      = (rr ? b_valid : a_valid) ? rr : ~rr;
    wire        pick_valid = a_valid || b_valid;
    wire [60:0] pick_data = pick ? b_data : a_data;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    reg         pop;
    reg         pop_head;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [60:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         append;
    reg         restart;
    reg         emit;
    reg         emit_zero;
    reg         accept, discard;
    reg  [3:0]  base_n;
    integer     i;

    always @* begin
        state_n      = state;
        cur_n        = cur;
        rr_n         = rr;
        half_idx_n   = half_idx;
        fill_slot_n  = fill_slot;
        slot_full_n  = slot_full;
        pop          = 1'b0;
        pop_head     = cur;
        word         = sel_data;
        append       = 1'b0;
        restart      = 1'b0;
        emit         = 1'b0;
        emit_zero    = 1'b0;
        accept       = 1'b0;
        discard      = 1'b0;

        if (slot_release)
            slot_full_n[drain_slot] = 1'b0;

        case (state)
            // no packet is taken before the read phase is trained
            IDLE: begin
                if (idle_room && pick_valid) begin
                    pop      = 1'b1;
                    pop_head = pick;
                    word     = pick_data;
                    // a word without its start is dropped unseen
                    if (word[60]) begin
                        accept  = 1'b1;
                        restart = 1'b1;
                        append  = 1'b1;
                        cur_n   = pick;
                        state_n = word[59] ? FLUSH : FILL;
                    end
                end
            end

            FILL, SKIP: begin
                emit = (state == FILL) && (acc_n >= 4'd8);
                if (!sel_up) begin
                    emit    = 1'b0;
                    discard = (state == FILL);
                    state_n = IDLE;
                end else if (sel_valid) begin
                    pop = 1'b1;
                    if (word[60]) begin
                        discard = (state == FILL);
                        accept  = 1'b1;
                        restart = 1'b1;
                        append  = 1'b1;
                        emit    = 1'b0;
                        state_n = word[59] ? FLUSH : FILL;
                    end else if (state == FILL) begin
                        append = 1'b1;
                        if (word[59])
                            state_n = FLUSH;
                    end else if (word[59]) begin
                        state_n = IDLE;
                    end
                end
            end

            default: begin
                if (meta_we) begin
                    slot_full_n[fill_slot] = 1'b1;
                    fill_slot_n            = ~fill_slot;
                    rr_n                   = ~cur;
                    state_n                = IDLE;
                end else begin
                    emit      = 1'b1;
                    emit_zero = (acc_n == 4'd0);
                end
            end
        endcase

        // a packet longer than 16 units is dropped whole
        if (emit && half_idx == 6'd32) begin
            emit    = 1'b0;
            discard = 1'b1;
            append  = 1'b0;
            state_n = (state == FLUSH || (pop && word[59])) ? IDLE : SKIP;
        end

        if (discard && !restart)
            half_idx_n = 6'd0;

        // accumulator bookkeeping
        base_n = emit ? ((acc_n >= 4'd8) ? acc_n - 4'd8 : 4'd0) : acc_n;
        if (restart) begin
            base_n     = 4'd0;
            half_idx_n = 6'd0;
        end else if (emit) begin
            half_idx_n = half_idx + 6'd1;
        end
    end

    // The bytes of both heads' words are masked to their counts ahead of the
    // head select, so the popped word only picks one of them.
    (* keep *) reg [55:0] masked_a, masked_b;
    always @* begin
        for (i = 0; i < 7; i = i + 1) begin
            masked_a[55 - 8*i -: 8] = (i <= a_data[58:56]) ? a_data[55 - 8*i -: 8] : 8'd0;
            masked_b[55 - 8*i -: 8] = (i <= b_data[58:56]) ? b_data[55 - 8*i -: 8] : 8'd0;
        end
    end
    wire [55:0] masked = pop_head ? masked_b : masked_a;

    // The event count of a packet start is taken with its own copy of the
    // accept test, formed from a start flag per head.
    (* keep *) wire first_a = a_valid && a_data[60];
    (* keep *) wire first_b = b_valid && b_data[60];
    wire        idle_take    = (state == IDLE) && idle_room && (pick ? first_b : first_a);
    wire        run_take     = (state == FILL || state == SKIP) && sel_up && (cur ? first_b : first_a);
    wire        take_head    = (state == IDLE) ? pick : cur;
    assign cur_events_d = (idle_take || run_take) ? (take_head ? b_data[23:8] : a_data[23:8]) : cur_events;

    // ------------------------------------------------------------------------
    // Byte count
    // ------------------------------------------------------------------------
    // The count after each outcome of the cycle is formed for both heads'
    // words, and the decisions above only select, so the word select and the
    // start test never meet an adder.
    wire       over_8    = acc_n[3];
    wire       at_limit  = (half_idx == 6'd32);
    wire [3:0] emit_base = over_8 ? {1'b0, acc_n[2:0]} : acc_n;
    (* keep *) wire [3:0] start_a = {1'b0, a_data[58:56]} + 4'd1;
    (* keep *) wire [3:0] start_b = {1'b0, b_data[58:56]} + 4'd1;
    (* keep *) wire [3:0] cont_a  = emit_base + {1'b0, a_data[58:56]} + 4'd1;
    (* keep *) wire [3:0] cont_b  = emit_base + {1'b0, b_data[58:56]} + 4'd1;
    wire [3:0] start_pick = pick ? start_b : start_a;
    wire [3:0] start_sel  = cur ? start_b : start_a;
    wire [3:0] cont_sel   = cur ? cont_b : cont_a;

    always @* begin
        case (state)
            IDLE:
                acc_next = (idle_room && pick_valid && pick_data[60]) ? start_pick : acc_n;
            FILL:
                if (!sel_up)
                    acc_next = 4'd0;
                else if (sel_valid && sel_data[60])
                    acc_next = start_sel;
                else if (over_8 && at_limit)
                    acc_next = 4'd0;
                else
                    acc_next = sel_valid ? cont_sel : emit_base;
            SKIP:
                acc_next = (sel_up && sel_valid && sel_data[60]) ? start_sel : acc_n;
            default:
                acc_next = (over_8 && !at_limit) ? {1'b0, acc_n[2:0]} : 4'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Byte accumulator
    // ------------------------------------------------------------------------
    // The byte counts above decide everything. The bytes follow one cycle
    // later, so the shifter is steered by a registered count and the staging
    // write lags the count by one cycle, which the controller never sees
    // because a slot is read no earlier than two cycles after it is ready.
    reg          pack_emit, pack_zero, pack_restart, pack_append;
    reg  [5:0]   pack_addr;
    reg  [3:0]   pack_base;
    reg  [55:0]  pack_bytes;

    always @(posedge clk or posedge reset)
        if (reset) begin
            pack_emit    <= 1'b0;
            pack_zero    <= 1'b0;
            pack_restart <= 1'b0;
            pack_append  <= 1'b0;
        end else begin
            pack_emit    <= emit;
            pack_zero    <= emit_zero;
            pack_restart <= restart;
            pack_append  <= append;
        end

    always @(posedge clk) begin
        pack_addr  <= {fill_slot, half_idx[4:0]};
        pack_base  <= base_n;
        pack_bytes <= masked;
    end

    // acc holds up to 14 bytes, oldest byte in 111:104
    reg  [111:0] acc;
    wire [111:0] shifted  = pack_restart ? 112'd0 : pack_emit ? {acc[47:0], 64'd0} : acc;
    wire [111:0] incoming = {pack_bytes, 56'd0} >> {pack_base, 3'd0};
    wire [111:0] keep     = ~({112{1'b1}} >> {pack_base, 3'd0});

    always @(posedge clk)
        acc <= pack_append ? ((shifted & keep) | incoming) : shifted;

    // ------------------------------------------------------------------------
    // Staging write
    // ------------------------------------------------------------------------
    wire [63:0] half = pack_zero ? 64'd0 : acc[111:48];
    wire [71:0] codeword;
    secded_enc #(.K(64)) u_enc (.data(half), .word(codeword));

    assign stage_we    = pack_emit && !reset;
    assign stage_waddr = pack_addr;
    assign stage_wdata = codeword;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign slot_ready  = drain_full && !reset;
    assign slot_index  = drain_slot;
    assign slot_units  = drain_meta[21:17];
    assign slot_words  = drain_meta[29:22];
    assign slot_head   = drain_meta[16];
    assign slot_events = drain_meta[15:0];

    assign a_ready = pop && !pop_head && !reset;
    assign b_ready = pop &&  pop_head && !reset;

    assign accept_valid   = accept && !reset;
    assign accept_head    = pop_head;
    assign accept_events  = word[23:8];
    assign discard_valid  = discard && !reset;
    assign discard_head   = cur;
    assign discard_events = cur_events;
endmodule
