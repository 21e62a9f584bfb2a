// ============================================================================
// rx_tally.v
// Gray-coded event tally and its core-side pulse recovery
// ============================================================================

// Gray tally in the source domain. The increment must come at most once a
// cycle, so the register moves by one bit per edge and can be sampled safely.
module rx_tally_count #(
    parameter W = 4
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire           inc,
    output wire [3*W-1:0] gray_copies
);
    wire [W-1:0] gray;
    wire [W-1:0] binary;
    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : g_bin
            assign binary[i] = ^(gray >> i);
        end
    endgenerate

    wire [W-1:0] binary_next = binary + {{(W-1){1'b0}}, 1'b1};
    wire [W-1:0] gray_next   = (binary_next >> 1) ^ binary_next;

    // The increment is registered before it enables the count, which keeps
    // the slot decision that forms it off the counter. The tally lags a cycle.
    wire counted;
    tmr_reg #(.W(1)) u_inc  (.clk(clk), .rst(rst), .en(1'b1),    .d(inc),       .q(counted));
    tmr_reg_copies #(.W(W)) u_gray (.clk(clk), .rst(rst), .en(counted), .d(gray_next), .q(gray),
                                    .copies(gray_copies));
endmodule

// Core-side recovery: one pulse per source increment. The source rate is
// below the core clock, so the seen count never falls more than a few steps
// behind.
module rx_tally_pulse #(
    parameter W = 4
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire           arm,
    input  wire [3*W-1:0] gray_async,
    output wire           pulse
);
    wire [W-1:0] gray_sync;
    sync_level_copies #(.W(W)) u_sync (.clk(clk), .rst(rst), .d(gray_async), .q(gray_sync));

    wire [W-1:0] binary;
    genvar i;
    generate
        for (i = 0; i < W; i = i + 1) begin : g_bin
            assign binary[i] = ^(gray_sync >> i);
        end
    endgenerate

    // The seen count follows the source until the receiver has first been
    // released, because the source value is only settled once its clock has
    // run with the board reset applied.
    wire [W-1:0] seen;
    wire         step = arm && (binary != seen);
    tmr_reg #(.W(W)) u_seen (.clk(clk), .rst(rst), .en(step || !arm),
                             .d(arm ? seen + {{(W-1){1'b0}}, 1'b1} : binary), .q(seen));

    // The pulse leaves registered, so the counter that it enables, wherever
    // it is placed, never shares a LUT with the seen count's recurrence.
    tmr_reg #(.W(1)) u_pulse (.clk(clk), .rst(rst), .en(1'b1), .d(step), .q(pulse));
endmodule
