// ============================================================================
// err_cross_tb.sv
// Error report queue: order, addresses and lost reports
// ============================================================================

// The source runs at 100 MHz and the core side at 90 MHz. Every report put
// in must come out once, in order and with its address, or be counted by a
// lost record. An uncorrectable lost record names the first report that the
// queue refused.

`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module err_cross_tb;
    reg src_clk = 1'b0, dst_clk = 1'b0;
    always #5.0  src_clk = ~src_clk;
    always #5.55 dst_clk = ~dst_clk;

    reg  [2:0]  src_rst = 3'b111, dst_rst = 3'b111;
    reg         in_valid = 1'b0;
    reg  [7:0]  in_ram   = 8'd0;
    reg  [15:0] in_addr  = 16'd0;
    reg  [1:0]  in_type  = 2'd0;
    reg         out_ready = 1'b0;
    wire        out_valid;
    wire [7:0]  out_ram;
    wire [15:0] out_addr;
    wire [1:0]  out_type;

    err_cross #(.ID(8'd200)) dut (
        .src_clk(src_clk), .src_rst(src_rst),
        .in_valid(in_valid), .in_ram(in_ram), .in_addr(in_addr), .in_type(in_type),
        .dst_clk(dst_clk), .dst_rst(dst_rst),
        .out_valid(out_valid), .out_ready(out_ready), .out_ram(out_ram), .out_addr(out_addr), .out_type(out_type)
    );

    int errors = 0;
    int fault_check = 0;

    task automatic fail(input string text);
        errors++;
        if (errors < 10)
            $display("%t err_cross_tb: %s", $realtime, text);
    endtask

    // ------------------------------------------------------------------------
    // Reports out
    // ------------------------------------------------------------------------
    logic [25:0] seen [$];
    always @(posedge dst_clk)
        if (out_valid && out_ready)
            seen.push_back({out_type, out_ram, out_addr});

    // ------------------------------------------------------------------------
    // Reports in, one per source cycle or with a gap
    // ------------------------------------------------------------------------
    task automatic send(input int count, input int gap, input bit double, input int first_addr);
        for (int k = 0; k < count; k++) begin
            @(posedge src_clk);
            in_valid <= 1'b1;
            in_ram   <= 8'(k % 3 + 10);
            in_addr  <= 16'(first_addr + k);
            in_type  <= double ? 2'd2 : 2'd1;
            @(posedge src_clk);
            in_valid <= 1'b0;
            repeat (gap) @(posedge src_clk);
        end
    endtask

    task automatic drain(input int cycles);
        out_ready = 1'b1;
        repeat (cycles) @(posedge dst_clk);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    initial begin
        int delivered, lost_double, lost_single;
        logic [25:0] record;

        void'($value$plusargs("fault_check=%d", fault_check));
        #100;
        src_rst = 3'b000;
        dst_rst = 3'b000;
        repeat (20) @(posedge src_clk);

        // two uncorrectable reports of one RAM 20 ns apart
        out_ready = 1'b1;
        @(posedge src_clk);
        in_valid <= 1'b1; in_ram <= 8'd60; in_addr <= 16'd17; in_type <= 2'd2;
        @(posedge src_clk);
        in_valid <= 1'b0;
        @(posedge src_clk);
        in_valid <= 1'b1; in_ram <= 8'd60; in_addr <= 16'd18; in_type <= 2'd2;
        @(posedge src_clk);
        in_valid <= 1'b0;
        drain(60);
        if (seen.size() != 2 || seen[0] != {2'd2, 8'd60, 16'd17} || seen[1] != {2'd2, 8'd60, 16'd18 + 16'(fault_check)})
            fail($sformatf("two reports 20 ns apart: %0d out, first %h", seen.size(), seen.size() ? seen[0] : 0));
        seen.delete();

        // a burst of 25, which the queue takes whole with the core side
        // stopped, then one of 20 read slowly
        out_ready = 1'b0;
        send(25, 0, 1'b1, 100);
        drain(100);
        out_ready = 1'b0;
        fork
            send(20, 0, 1'b1, 125);
            repeat (40) begin
                @(posedge dst_clk);
                out_ready = ($urandom % 3) == 0;
            end
        join
        drain(200);
        if (seen.size() != 45)
            fail($sformatf("bursts of 25 and 20: %0d out", seen.size()));
        foreach (seen[k])
            if (seen[k][15:0] != 16'(100 + k) || seen[k][25:24] != 2'd2)
                fail($sformatf("bursts of 25 and 20: report %0d is %h", k, seen[k]));
        seen.delete();

        // a burst beyond the queue with the core side stopped, uncorrectable
        // then corrected
        out_ready = 1'b0;
        send(60, 0, 1'b1, 1000);
        send(10, 0, 1'b0, 2000);
        repeat (20) @(posedge src_clk);
        drain(400);
        delivered = 0;
        lost_double = 0;
        lost_single = 0;
        foreach (seen[k]) begin
            record = seen[k];
            case (record[25:24])
                2'd2: begin
                    if (record[15:0] != 16'(1000 + delivered))
                        fail($sformatf("report %0d has address %0d", k, record[15:0]));
                    delivered++;
                end
                2'd3: lost_double++;
                2'd0: lost_single++;
                default: ;
            endcase
        end
        foreach (seen[k])
            if (seen[k][25:24] == 2'd3 && seen[k][15:0] != 16'(1000 + delivered))
                fail($sformatf("lost record names address %0d, the first refused was %0d",
                               seen[k][15:0], 1000 + delivered));
        $display("err_cross_tb: burst of 60 + 10: %0d delivered, %0d + %0d counted as lost",
                 delivered, lost_double, lost_single);
        if (delivered + lost_double != 60 + fault_check)
            fail($sformatf("%0d delivered and %0d lost of 60 uncorrectable", delivered, lost_double));
        if (lost_single + (seen.size() - delivered - lost_double - lost_single) != 10)
            fail($sformatf("corrected reports: %0d lost of 10", lost_single));
        if (lost_double == 0)
            fail("the queue never refused a report");

        if (errors != 0)
            $fatal(1, "err_cross_tb: %0d errors", errors);
        $display("err_cross_tb: pass");
        $finish;
    end
endmodule
