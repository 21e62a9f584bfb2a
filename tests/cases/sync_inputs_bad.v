// ============================================================================
// sync_inputs_bad.v
// Synchronizer input check case with voted inputs
// ============================================================================

// The good flag crosses copy by copy from a tmr_reg_copies, so its three
// first stages pass. The bad flag crosses from the voter of a tmr_reg into a
// sync_level_tmr, and the gated flag through an AND gate into a plain
// sync_level, so the check must fail on those four first stages.

module sync_inputs_bad (
    input  wire       src_clk,
    input  wire       dst_clk,
    input  wire [2:0] src_rst,
    input  wire [2:0] dst_rst,
    input  wire       set,
    input  wire       enable,
    output wire [2:0] seen
);
    wire       good, bad;
    wire [2:0] good_copies;
    tmr_reg_copies u_good (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(set), .q(good), .copies(good_copies));
    tmr_reg        u_bad  (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(!set), .q(bad));

    reg armed;
    always @(posedge src_clk)
        armed <= set;

    sync_level_copies u_good_sync  (.clk(dst_clk), .rst(dst_rst), .d(good_copies), .q(seen[0]));
    sync_level_tmr    u_bad_sync   (.clk(dst_clk), .rst(dst_rst), .d(bad), .q(seen[1]));
    sync_level        u_gated_sync (.clk(dst_clk), .rst(dst_rst[0]), .d(armed && enable), .q(seen[2]));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = good;
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
