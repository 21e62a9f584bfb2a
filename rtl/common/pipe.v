// ============================================================================
// pipe.v
// Boundary pipeline register and skid buffer
// ============================================================================

// Plain pipeline register without reset, for pulses and status words that
// cross the device between units.
module pipe_reg #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [W-1:0] d,
    output reg  [W-1:0] q
);
    always @(posedge clk)
        q <= d;
endmodule

// Two-entry skid buffer. Both the ready towards the source and the valid and
// data towards the sink leave flip-flops (the valid flags through their
// voters), so neither direction carries other logic across the boundary.
module skid_buf #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [W-1:0] in_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [W-1:0] out_data
);
    wire        main_valid, spare_valid;
    reg [W-1:0] main_data, spare_data;

    // A false or lost valid would add or lose a token, so both are triplicated.
    wire move = !main_valid || out_ready;
    tmr_reg #(.W(2)) u_valid (.clk(clk), .rst(rst), .en(1'b1),
                              .d({move ? spare_valid || in_valid : main_valid, !move && (spare_valid || in_valid)}),
                              .q({main_valid, spare_valid}));

    always @(posedge clk) begin
        if (!main_valid || out_ready)
            main_data <= spare_valid ? spare_data : in_data;
        if (!spare_valid)
            spare_data <= in_data;
    end

    assign in_ready  = !spare_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;
endmodule
