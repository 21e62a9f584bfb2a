// ============================================================================
// sweep.v
// Scrub and aging sweep schedule and word pointer
// ============================================================================

// Every tick of token time grants 200 word slots, so a pass of 25,600 words
// keeps pace with 128 ticks. The sweep takes every idle slot and asks for an
// input slot while any granted slot is still owed. It neither takes nor
// asks for a slot while the error report queue is above its high-water mark.

module sweep (
    input  wire       clk,
    input  wire [2:0] rst,
    input  wire       enable,
    input  wire       pause,
    input  wire       token_taken,
    input  wire       join_taken,
    input  wire [8:0] token_tick,
    input  wire       slot_taken,
    output wire       behind,
    output wire [8:0] tick,
    output wire [3:0] word_class,
    output wire [2:0] word_block,
    output wire [8:0] word_addr
);
    localparam [11:0] OWED_MAX   = 12'd4095;
    localparam [11:0] PAUSE_OWED = 12'd200;

    // ------------------------------------------------------------------------
    // Current tick
    // ------------------------------------------------------------------------
    tmr_reg #(.W(9)) u_tick (.clk(clk), .rst(rst), .en(token_taken),
                             .d(token_tick), .q(tick));

    // ------------------------------------------------------------------------
    // Owed slots
    // ------------------------------------------------------------------------
    // The tick step of a token is registered, its grant a cycle later and
    // the owed sum a cycle after that, so the token's late time from the
    // receiver, the grant product and the owed sum lie on separate paths.
    // The owed count is cleared in the cycle of a join and in the cycle
    // after it, which drops the grants still in these stages.
    wire [11:0] owed, granted;
    wire [8:0]  step;
    wire        stepped, join_last;

    tmr_reg #(.W(1)) u_join_last (.clk(clk), .rst(rst), .en(1'b1), .d(join_taken), .q(join_last));

    tmr_reg #(.W(10)) u_step (.clk(clk), .rst(rst), .en(1'b1),
                              .d({token_taken && !join_taken, token_tick - tick}), .q({stepped, step}));

    wire [11:0] grant = (step > 9'd20) ? OWED_MAX
                                       : {step[4:0], 7'd0} + {1'b0, step[4:0], 6'd0} + {4'd0, step[4:0], 3'd0};

    tmr_reg #(.W(12)) u_granted (.clk(clk), .rst(rst), .en(1'b1),
                                 .d(stepped ? grant : 12'd0), .q(granted));

    // A slot is paid one cycle after it is taken, which keeps the slot
    // decision out of the owed sum. The owed count seen by the schedule
    // discounts the slot still to be paid, and only a slot taken while
    // something is due is paid, so the count never wraps below zero.
    wire slot_unpaid, owed_many;
    wire due = owed_many || (owed[0] && !slot_unpaid);
    tmr_reg #(.W(1)) u_unpaid (.clk(clk), .rst(rst), .en(1'b1),
                               .d(slot_taken && due && !join_taken), .q(slot_unpaid));

    // The payment is netted with the grant off the owed register, so the
    // owed sum is one carry chain. The owed count never falls below the
    // slot still to be paid, so the sum is never negative.
    wire [12:0] change    = {1'b0, granted} - {12'd0, slot_unpaid};
    wire [12:0] credited  = {1'b0, owed} + change;
    wire        clear     = join_taken || join_last;

    // A pause keeps one tick of slots owed, and one grant more at most, so
    // the input is not refused for longer afterwards than after a token. The
    // sweep falls behind by the length of the pause instead. The clamp tests
    // the registered count, to keep it off the sum.
    wire        clamp     = pause && (owed > PAUSE_OWED);
    wire [11:0] owed_next = clear        ? 12'd0 :
                            clamp        ? PAUSE_OWED :
                            credited[12] ? OWED_MAX : credited[11:0];

    // owed count above one, kept beside the count for the slot decision
    wire many_next = !clear && (clamp ? (PAUSE_OWED[11:1] != 11'd0) : (credited[12] || credited[11:1] != 11'd0));

    tmr_reg #(.W(13)) u_owed (.clk(clk), .rst(rst), .en(1'b1), .d({many_next, owed_next}),
                              .q({owed_many, owed}));

    assign behind = enable && due;

    // ------------------------------------------------------------------------
    // Word pointer
    // ------------------------------------------------------------------------
    wire last_addr  = word_addr == 9'd511;
    wire last_block = word_block == 3'd4;
    wire last_class = word_class == 4'd9;

    wire [8:0] addr_next  = word_addr + 9'd1;
    wire [2:0] block_next = last_block ? 3'd0 : word_block + 3'd1;
    wire [3:0] class_next = last_class ? 4'd0 : word_class + 4'd1;

    // The wrap tests are kept as nets of their own, so that the slot
    // decision, which arrives late, enters each enable in its last LUT.
    (* keep *) wire block_wrap = last_addr;
    (* keep *) wire class_wrap = last_addr && last_block;

    tmr_reg #(.W(9)) u_addr  (.clk(clk), .rst(rst), .en(slot_taken),
                              .d(addr_next), .q(word_addr));
    tmr_reg #(.W(3)) u_block (.clk(clk), .rst(rst), .en(slot_taken && block_wrap),
                              .d(block_next), .q(word_block));
    tmr_reg #(.W(4)) u_class (.clk(clk), .rst(rst), .en(slot_taken && class_wrap),
                              .d(class_next), .q(word_class));
endmodule
