// ============================================================================
// xing_skid.v
// Skid buffer crossing with registered ready
// ============================================================================

// The faulty crossing that the credit scheme replaces, with the same ports,
// for showing that xing_tb catches lost words. link_credit carries the
// receiver's registered ready as a level, and the receiver holds two words,
// the output word and a spare. A word that arrives while both are full is
// lost, which happens whenever the ready round trip is longer than the
// buffer.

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
    assign in_ready = (link_credit[0] & link_credit[1]) | (link_credit[1] & link_credit[2]) |
                      (link_credit[0] & link_credit[2]);

    pipe_copies u_valid (.clk(clk), .rst(rst), .d({3{in_valid && in_ready}}), .q(link_valid));

    always @(posedge clk)
        link_data <= in_data;
endmodule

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
    wire reset = (rst[0] & rst[1]) | (rst[1] & rst[2]) | (rst[0] & rst[2]);
    wire valid = (link_valid[0] & link_valid[1]) | (link_valid[1] & link_valid[2]) |
                 (link_valid[0] & link_valid[2]);

    // two entries: the output word and one spare
    reg         main_valid, spare_valid;
    reg [W-1:0] main_data, spare_data;
    wire        advance = !main_valid || out_ready;

    always @(posedge clk or posedge reset)
        if (reset) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (advance) begin
                main_valid  <= spare_valid || valid;
                spare_valid <= 1'b0;
            end else if (valid && !spare_valid) begin
                spare_valid <= 1'b1;
            end
        end

    always @(posedge clk) begin
        if (advance)
            main_data <= spare_valid ? spare_data : link_data;
        if (!spare_valid)
            spare_data <= link_data;
    end

    // registered ready, returned as a level on the credit copies
    pipe_copies u_credit (.clk(clk), .rst(rst), .d({3{!(spare_valid || (valid && !advance))}}),
                          .q(link_credit));

    assign out_valid = main_valid;
    assign out_data  = main_data;
endmodule
