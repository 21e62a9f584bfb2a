// ============================================================================
// boundary_bad.v
// Boundary check input with a gated unit output
// ============================================================================

// The source's out_valid leaves an AND gate and crosses to the sink's box, so
// the boundary check must fail on it. Its out_data leaves a flip-flop and its
// out_local is read only inside its own box.

module boundary_source (
    input  wire       clk,
    input  wire       enable,
    input  wire [3:0] in_data,
    output wire       out_valid,
    output reg  [3:0] out_data,
    output wire       out_local
);
    reg armed;
    always @(posedge clk) begin
        armed    <= enable;
        out_data <= in_data;
    end
    assign out_valid = armed && enable;
    assign out_local = armed ^ enable;
endmodule

module boundary_sink (
    input  wire       clk,
    input  wire       in_valid,
    input  wire [3:0] in_data,
    output reg  [3:0] out_data
);
    always @(posedge clk)
        if (in_valid)
            out_data <= in_data;
endmodule

module boundary_neighbour (
    input  wire clk,
    input  wire in_local,
    output reg  out_local
);
    always @(posedge clk)
        out_local <= in_local;
endmodule

module top (
    input  wire       clk,
    input  wire       enable,
    input  wire [3:0] in_data,
    output wire [3:0] out_data,
    output wire       out_local
);
    wire       valid, local_flag;
    wire [3:0] data;

    boundary_source    u_source    (.clk(clk), .enable(enable), .in_data(in_data),
                                    .out_valid(valid), .out_data(data), .out_local(local_flag));
    boundary_neighbour u_neighbour (.clk(clk), .in_local(local_flag), .out_local(out_local));
    boundary_sink      u_sink      (.clk(clk), .in_valid(valid), .in_data(data), .out_data(out_data));
endmodule
