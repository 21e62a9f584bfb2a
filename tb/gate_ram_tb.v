// ============================================================================
// gate_ram_tb.v
// RTL against netlist of the block RAM shapes
// ============================================================================

`timescale 1ns / 1ps

module gate_ram_tb;
    reg write_clk = 1'b0;
    reg read_clk  = 1'b0;
    always #5 write_clk = ~write_clk;
    always #7 read_clk  = ~read_clk;

    reg        wide_we = 1'b0, wide_re = 1'b0, narrow_we = 1'b0, narrow_re = 1'b0;
    reg [8:0]  wide_write_addr = 9'd0, wide_read_addr = 9'd0;
    reg [9:0]  narrow_write_addr = 10'd0, narrow_read_addr = 10'd0;
    reg [35:0] wide_data = 36'd0;
    reg [17:0] narrow_data = 18'd0;
    wire [35:0] wide_rtl, wide_gate;
    wire [17:0] narrow_rtl, narrow_gate;

    gate_ram u_rtl (
        .write_clk(write_clk), .read_clk(read_clk),
        .wide_we(wide_we), .wide_re(wide_re), .wide_write_addr(wide_write_addr),
        .wide_read_addr(wide_read_addr), .wide_data(wide_data), .wide_q(wide_rtl),
        .narrow_we(narrow_we), .narrow_re(narrow_re), .narrow_write_addr(narrow_write_addr),
        .narrow_read_addr(narrow_read_addr), .narrow_data(narrow_data), .narrow_q(narrow_rtl));

    gate_ram_netlist u_gate (
        .write_clk(write_clk), .read_clk(read_clk),
        .wide_we(wide_we), .wide_re(wide_re), .wide_write_addr(wide_write_addr),
        .wide_read_addr(wide_read_addr), .wide_data(wide_data), .wide_q(wide_gate),
        .narrow_we(narrow_we), .narrow_re(narrow_re), .narrow_write_addr(narrow_write_addr),
        .narrow_read_addr(narrow_read_addr), .narrow_data(narrow_data), .narrow_q(narrow_gate));

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Phase 0 fills every word, phase 1 writes the lower halves while the
    // upper halves are read, phase 2 reads everything. A read never meets a
    // write to the same word, where the two ports' order is not defined.
    integer phase = 0;

    always @(posedge write_clk) begin
        case (phase)
            0: begin
                wide_we           <= 1'b1;
                narrow_we         <= 1'b1;
                wide_write_addr   <= wide_write_addr + 9'd1;
                narrow_write_addr <= narrow_write_addr + 10'd1;
            end
            1: begin
                wide_we           <= $random;
                narrow_we         <= $random;
                wide_write_addr   <= {1'b0, 8'($random)};
                narrow_write_addr <= {1'b0, 9'($random)};
            end
            default: begin
                wide_we   <= 1'b0;
                narrow_we <= 1'b0;
            end
        endcase
        wide_data   <= {$random, $random};
        narrow_data <= $random;
    end

    always @(posedge read_clk) begin
        wide_re   <= phase != 0 && $random;
        narrow_re <= phase != 0 && $random;
        if (phase == 1) begin
            wide_read_addr   <= {1'b1, 8'($random)};
            narrow_read_addr <= {1'b1, 9'($random)};
        end else begin
            wide_read_addr   <= 9'($random);
            narrow_read_addr <= 10'($random);
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------
    // The RTL output is X until its first read, so those cycles are skipped.
    integer compared = 0, errors = 0;

    always @(negedge read_clk)
        if (phase != 0 && ^{wide_rtl, narrow_rtl} !== 1'bx) begin
            compared = compared + 1;
            if (wide_gate !== wide_rtl || narrow_gate !== narrow_rtl) begin
                if (errors < 5)
                    $display("%t gate_ram_tb: ERROR %h %h against %h %h", $realtime, wide_gate,
                             narrow_gate, wide_rtl, narrow_rtl);
                errors = errors + 1;
            end
        end

    initial begin
        #11000 phase = 1;
        #50000 phase = 2;
        #50000;
        $display("gate_ram_tb: %0d compared, %0d errors", compared, errors);
        $display("gate_ram_tb: %s", (compared > 1000 && errors == 0) ? "pass" : "fail");
        $finish;
    end
endmodule
