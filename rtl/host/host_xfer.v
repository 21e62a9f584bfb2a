// ============================================================================
// host_xfer.v
// Handshake crossing of a counter snapshot
// ============================================================================

// The source loads a new snapshot only when the acknowledge matches its
// request, so the hold register is stable whenever the destination samples
// it. Hold and output are refreshed on every round and are left unprotected.

module host_xfer #(
    parameter W = 32
) (
    input  wire         src_clk,
    input  wire [2:0]   src_rst,
    input  wire [W-1:0] src_data,

    input  wire         dst_clk,
    input  wire [2:0]   dst_rst,
    output reg  [W-1:0] dst_data
);
    wire src_reset, dst_reset;
    tmr_vote3 u_src_vote (.in(src_rst), .out(src_reset));
    tmr_vote3 u_dst_vote (.in(dst_rst), .out(dst_reset));

    // source side
    wire       req, ack_sync;
    wire [2:0] req_copies;
    wire       load = (ack_sync == req);
    tmr_reg_copies u_req (.clk(src_clk), .rst(src_rst), .en(1'b1), .d(req ^ load), .q(req), .copies(req_copies));

    reg [W-1:0] hold;
    always @(posedge src_clk or posedge src_reset)
        if (src_reset)  hold <= {W{1'b0}};
        else if (load)  hold <= src_data;

    // destination side
    wire       ack, req_sync;
    wire [2:0] ack_copies;
    sync_level_copies u_req_sync (.clk(dst_clk), .rst(dst_rst), .d(req_copies), .q(req_sync));
    sync_level_copies u_ack_sync (.clk(src_clk), .rst(src_rst), .d(ack_copies), .q(ack_sync));
    wire       take = (req_sync != ack);
    tmr_reg_copies u_ack (.clk(dst_clk), .rst(dst_rst), .en(1'b1), .d(req_sync), .q(ack), .copies(ack_copies));

    always @(posedge dst_clk or posedge dst_reset)
        if (dst_reset)  dst_data <= {W{1'b0}};
        else if (take)  dst_data <= hold;
endmodule
