// ============================================================================
// cluster.v
// Triplicated registers for the packed-cluster region test
// ============================================================================

module cluster (
    input  wire        clk,
    input  wire [2:0]  arst,
    input  wire        load,
    input  wire [7:0]  value,
    output wire [7:0]  count,
    output wire [7:0]  mode
);
    wire [2:0] rst;

    rst_sync3 u_core_rst (.clk(clk), .arst(arst), .rst(rst));

    cluster_regs u_host (.clk(clk), .rst(rst), .load(load), .value(value), .count(count), .mode(mode));
endmodule

// A counter fed by a carry chain and a register fed by LUTs
module cluster_regs (
    input  wire        clk,
    input  wire [2:0]  rst,
    input  wire        load,
    input  wire [7:0]  value,
    output wire [7:0]  count,
    output wire [7:0]  mode
);
    tmr_reg #(.W(8)) u_count (.clk(clk), .rst(rst), .en(1'b1), .d(count + value), .q(count));
    tmr_reg #(.W(8)) u_mode  (.clk(clk), .rst(rst), .en(load), .d(mode ^ value), .q(mode));
endmodule
