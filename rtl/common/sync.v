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
    // A peer synchronizer samples the other domain's reset copies as data.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */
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

// Triplicated two-flop synchronizer fed copy by copy. Copy k samples bits
// [k*W +: W] of d, which must be flip-flop outputs of the source domain, so
// no chain starts at a voter and one upset stays within one chain.
module sync_level_copies #(
    parameter W    = 1,
    parameter INIT = 0
) (
    input  wire           clk,
    input  wire [2:0]     rst,
    input  wire [3*W-1:0] d,
    output wire [W-1:0]   q
);
    wire [W-1:0] s0, s1, s2;
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s0 (.clk(clk), .rst(rst[0]), .d(d[0 +: W]),   .q(s0));
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s1 (.clk(clk), .rst(rst[1]), .d(d[W +: W]),   .q(s1));
    (* keep *) sync_level #(.W(W), .INIT(INIT)) u_s2 (.clk(clk), .rst(rst[2]), .d(d[2*W +: W]), .q(s2));
    assign q = (s0 & s1) | (s1 & s2) | (s0 & s2);
endmodule

// Triplicated register as tmr_reg, with its three copies also brought out
// ({copy2, copy1, copy0}) for a synchronizer in another clock domain
module tmr_reg_copies #(
    parameter         W    = 1,
    parameter [W-1:0] INIT = {W{1'b0}}
) (
    input  wire           clk,
    input  wire [2:0]     rst,
    input  wire           en,
    input  wire [W-1:0]   d,
    output wire [W-1:0]   q,
    output wire [3*W-1:0] copies
);
    (* keep *) reg [W-1:0] copy0;
    (* keep *) reg [W-1:0] copy1;
    (* keep *) reg [W-1:0] copy2;

    (* keep *) wire [W-1:0] vote0 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    (* keep *) wire [W-1:0] vote1 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    (* keep *) wire [W-1:0] vote2 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);

    always @(posedge clk or posedge rst[0])
        if (rst[0])  copy0 <= INIT;
        else         copy0 <= en ? d : vote0;

    always @(posedge clk or posedge rst[1])
        if (rst[1])  copy1 <= INIT;
        else         copy1 <= en ? d : vote1;

    always @(posedge clk or posedge rst[2])
        if (rst[2])  copy2 <= INIT;
        else         copy2 <= en ? d : vote2;

    assign q      = vote0;
    assign copies = {copy2, copy1, copy0};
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
