// ============================================================================
// sync.v
// Reset and level synchronizers
// ============================================================================

// Three independent reset synchronizers, asserted asynchronously and released
// on the clock. Copy k resets copy k of every triplicated register.
module rst_sync3 #(
    parameter STAGES = 3
) (
    input  wire       clk,
    input  wire [2:0] arst,
    output wire [2:0] rst
);
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            (* keep, async_reg *) reg [STAGES-1:0] chain;
            always @(posedge clk or posedge arst[k])
                if (arst[k]) chain <= {STAGES{1'b1}};
                else         chain <= {chain[STAGES-2:0], 1'b0};
            assign rst[k] = chain[STAGES-1];
        end
    endgenerate
endmodule

// Two-flop level synchronizer
module sync_level #(
    parameter W    = 1,
    parameter INIT = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);
    (* async_reg *) reg [W-1:0] meta;
    (* async_reg *) reg [W-1:0] stable;
    always @(posedge clk or posedge rst)
        if (rst) begin
            meta   <= INIT[W-1:0];
            stable <= INIT[W-1:0];
        end else begin
            meta   <= d;
            stable <= meta;
        end
    assign q = stable;
endmodule

// Triplicated two-flop synchronizer, voted at the output
module sync_level_tmr #(
    parameter W    = 1,
    parameter INIT = 0
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);
    wire [W-1:0] s0, s1, s2;
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s0 (.clk(clk), .rst(rst[0]), .d(d), .q(s0));
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s1 (.clk(clk), .rst(rst[1]), .d(d), .q(s1));
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s2 (.clk(clk), .rst(rst[2]), .d(d), .q(s2));
    assign q = (s0 & s1) | (s1 & s2) | (s0 & s2);
endmodule

// One more reset stage for a single consumer. A synchronized reset fans out
// through a stage of its own to each unit, so the units' voters are not
// merged into one cone that spans the device.
module rst_stage3 (
    input  wire       clk,
    input  wire [2:0] arst,
    output wire [2:0] rst
);
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            (* keep *) reg stage;
            always @(posedge clk or posedge arst[k])
                if (arst[k]) stage <= 1'b1;
                else         stage <= 1'b0;
            assign rst[k] = stage;
        end
    endgenerate
endmodule
