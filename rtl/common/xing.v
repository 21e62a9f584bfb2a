// ============================================================================
// xing.v
// Registered stream crossing with credit return
// ============================================================================

// ----------------------------------------------------------------------------
// Sender half
// ----------------------------------------------------------------------------
module xing_send #(
    parameter W       = 40,
    parameter CREDITS = 6
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [W-1:0] in_data,
    output wire [2:0]   link_valid,
    output reg  [W-1:0] link_data,
    input  wire [2:0]   link_credit
);
    localparam CW = $clog2(CREDITS + 1);

    wire reset, credit;
    tmr_vote3 u_reset (.in(rst), .out(reset)), u_credit_vote (.in(link_credit), .out(credit));

    wire [CW-1:0] credits;
    wire          send = in_valid && in_ready;

    // Credit returns still in the pipe stages can arrive after a reset has
    // refilled the counter, so the count is held at CREDITS.
    localparam [CW:0] FULL = CREDITS;

    wire [CW:0]   credits_sum  = {1'b0, credits} + {{CW{1'b0}}, credit} - {{CW{1'b0}}, send};
    wire [CW-1:0] credits_next = (credits_sum > FULL) ? FULL[CW-1:0] : credits_sum[CW-1:0];

    tmr_reg #(.W(CW), .INIT(CREDITS)) u_credits (.clk(clk), .rst(rst), .en(1'b1),
                                                 .d(credits_next), .q(credits));

    assign in_ready = !reset && (credits != {CW{1'b0}});

    pipe_copies u_valid (.clk(clk), .rst(rst), .d({3{send}}), .q(link_valid));

    always @(posedge clk)
        if (send)
            link_data <= in_data;

`ifndef SYNTHESIS
    // A run that starts every flip-flop at random meets its first clock edge
    // before the reset copies have asserted, so the check waits for a reset.
    reg reset_seen;
    initial reset_seen = 1'b0;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (reset)
            reset_seen <= 1'b1;
        if (reset_seen && !reset && credits_sum > FULL)
            $error("%m: credit returned beyond %0d", CREDITS);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif
endmodule

// ----------------------------------------------------------------------------
// Receiver half
// ----------------------------------------------------------------------------
// A word that finds the buffer empty is offered in its arrival cycle, so a
// credit comes back three cycles after it left plus the pipe stages.
module xing_recv #(
    parameter W     = 40,
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [2:0]   link_valid,
    input  wire [W-1:0] link_data,
    output wire [2:0]   link_credit,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [W-1:0] out_data
);
    localparam AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam CW = $clog2(DEPTH + 1);

    // Lint merges this voter with the enclosing unit's own vote of the same
    // reset, which that unit uses synchronously. The reset also gates the
    // output valid, which the credit register samples.
    /* verilator lint_off SYNCASYNCNET */
    wire reset;
    /* verilator lint_on SYNCASYNCNET */
    wire valid;
    tmr_vote3 u_reset      (.in(rst), .out(reset));
    tmr_vote3 u_valid_vote (.in(link_valid), .out(valid));

    wire [AW-1:0] head, tail;
    wire [CW-1:0] count;

    wire arrive   = valid && !reset;
    wire stored   = (count != {CW{1'b0}});
    wire take     = out_valid && out_ready;
    wire push     = arrive && !(take && !stored);
    wire pop      = take && stored;

    // pointers
    localparam [AW-1:0] LAST = DEPTH - 1;
    localparam [AW-1:0] STEP = 1;
    localparam [CW-1:0] ONE  = 1;
    localparam [CW-1:0] FULL = DEPTH;

    wire [AW-1:0] head_next = (head == LAST) ? {AW{1'b0}} : head + STEP;
    wire [AW-1:0] tail_next = (tail == LAST) ? {AW{1'b0}} : tail + STEP;

    tmr_reg #(.W(AW)) u_head  (.clk(clk), .rst(rst), .en(pop),  .d(head_next), .q(head));
    tmr_reg #(.W(AW)) u_tail  (.clk(clk), .rst(rst), .en(push), .d(tail_next), .q(tail));
    tmr_reg #(.W(CW)) u_count (.clk(clk), .rst(rst), .en(push != pop),
                               .d(push ? count + ONE : count - ONE), .q(count));

    // buffer
    reg [W-1:0] buffer [0:DEPTH-1];
    always @(posedge clk)
        if (push)
            buffer[tail] <= link_data;

    assign out_valid = !reset && (stored || valid);
    assign out_data  = stored ? buffer[head] : link_data;

    pipe_copies u_credit (.clk(clk), .rst(rst), .d({3{take}}), .q(link_credit));

`ifndef SYNTHESIS
    always @(posedge clk)
        if (push && !pop && count == FULL)
            $error("%m: word arrived at a full buffer of %0d", DEPTH);
`endif
endmodule
