// ============================================================================
// intake_tb.sv
// Packet intake FIFO across a read-side reset
// ============================================================================

module intake_tb;
    logic core_clk = 0, hram_clk = 0;
    always #5.55 core_clk = ~core_clk;
    always #5.0  hram_clk = ~hram_clk;

    logic [2:0]  core_rst = 3'b111, hram_rst = 3'b111;
    logic        word_valid = 0;
    logic [2:0]  word_upset = 3'b000;
    logic [60:0] word_data = 0;
    wire  [10:0] level;
    wire         up, report_request;
    wire  [15:0] loss_add;
    wire  [7:0]  report_ram;
    wire  [15:0] report_addr;
    wire  [1:0]  report_type;
    logic        pkt_ready = 0;
    wire         pkt_valid, pkt_up;
    wire  [60:0] pkt_data;

    ring_intake_fifo dut (
        .core_clk(core_clk), .core_rst(core_rst), .core_brst(core_rst),
        .word_valid({3{word_valid}} ^ word_upset), .word_data(word_data), .level(level), .up(up),
        .loss_add(loss_add), .report_request(report_request), .report_ram(report_ram),
        .report_addr(report_addr), .report_type(report_type), .report_seen(report_request),
        .hram_clk(hram_clk), .hram_rst(hram_rst), .pkt_valid(pkt_valid), .pkt_ready(pkt_ready),
        .pkt_data(pkt_data), .pkt_up(pkt_up));

    int errors = 0, fault_check = 0, read_pct = 0;
    int loss_total = 0, packets_read = 0, words_read = 0;
    logic [31:0] serial = 0;

    // ------------------------------------------------------------------------
    // Loss tally
    // ------------------------------------------------------------------------
    always @(posedge core_clk)
        loss_total <= loss_total + loss_add;

    // ------------------------------------------------------------------------
    // Reader: whole packets, words in order
    // ------------------------------------------------------------------------
    logic        in_packet = 0;
    logic [31:0] expect_serial = 0;
    logic        expect_valid = 0;
    always @(posedge hram_clk) begin
        if (pkt_valid && pkt_ready) begin
            if (pkt_data[60] == in_packet) begin
                errors++;
                $display("%t %s without %s", $realtime, pkt_data[60] ? "start" : "word",
                         pkt_data[60] ? "the previous end" : "a start");
            end
            if (!pkt_data[60] && expect_valid && pkt_data[55:24] != expect_serial) begin
                errors++;
                $display("%t word %0d read, %0d expected", $realtime, pkt_data[55:24], expect_serial);
            end
            expect_serial <= pkt_data[55:24] + 1;
            expect_valid  <= 1'b1;
            in_packet     <= !pkt_data[59];
            packets_read  <= packets_read + pkt_data[59];
            words_read    <= words_read + 1;
        end
        if (!pkt_up)
            in_packet <= 1'b0;
        pkt_ready <= ($urandom_range(99) < read_pct);
    end

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------
    task automatic send(input logic start, input logic last, input logic [15:0] events);
        @(posedge core_clk);
        word_valid <= 1'b1;
        word_data  <= {start, last, 3'd6, serial, events, 8'd0};
        serial     <= serial + 1;
        @(posedge core_clk);
        word_valid <= 1'b0;
    endtask

    task automatic packet(input int words, input logic [15:0] events);
        for (int i = 0; i < words; i++)
            send(i == 0, i == words - 1, events);
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Valid copy upsets
    // ------------------------------------------------------------------------
    // While upsets are on, one copy of the incoming word valid and another
    // copy of the input valid register are flipped in every cycle. Copy k of
    // the input valid is never flipped in the cycle after copy k of the word
    // valid, because with single registers the second upset would restore
    // the word that the first one lost.
    bit upsets = 1'b0;
    int upset_cycles = 0;
    always @(posedge core_clk)
        if (upsets) begin
            word_upset <= 3'b001 << (upset_cycles % 3);
            #2;
            case (upset_cycles % 3)
                0:       dut.u_in_valid.copy1 <= !dut.u_in_valid.copy1;
                1:       dut.u_in_valid.copy2 <= !dut.u_in_valid.copy2;
                default: dut.u_in_valid.copy0 <= !dut.u_in_valid.copy0;
            endcase
            upset_cycles++;
        end else
            word_upset <= 3'b000;

    // packets of one to five words, one word a cycle
    task automatic stream(input int packets, input logic [15:0] events);
        for (int p = 0; p < packets; p++)
            for (int i = 0; i <= p % 5; i++) begin
                @(posedge core_clk);
                word_valid <= 1'b1;
                word_data  <= {i == 0, i == p % 5, 3'd6, serial, events, 8'd0};
                serial     <= serial + 1;
            end
        @(posedge core_clk);
        word_valid <= 1'b0;
    endtask

    initial begin
        int lost_expected;
        void'($value$plusargs("fault_check=%d", fault_check));
        #100 core_rst = 0; hram_rst = 0;
        wait (up && pkt_up);
        settle(20);

        // whole packets, random reads
        read_pct = 60;
        for (int p = 0; p < 20; p++)
            packet(1 + p % 5, 16'd10 + p);
        settle(400);
        if (packets_read != 20 || loss_total != 0) begin
            errors++;
            $display("normal packets: %0d read, %0d lost", packets_read, loss_total);
        end

        // The read side resets with a packet open and its end word still to
        // come, so that packet alone is lost and counted.
        read_pct = 0;
        send(1'b1, 1'b0, 16'd77);
        send(1'b0, 1'b0, 16'd77);
        send(1'b0, 1'b0, 16'd77);
        settle(10);
        @(posedge hram_clk) hram_rst = 3'b111;
        wait (!dut.fifo_up);
        send(1'b0, 1'b1, 16'd77);
        settle(30);
        @(posedge hram_clk) hram_rst = 3'b000;
        wait (up && pkt_up);
        settle(40);
        lost_expected = fault_check != 0 ? 0 : 77;
        if (loss_total != lost_expected) begin
            errors++;
            $display("read-side reset: %0d events lost, %0d expected", loss_total, lost_expected);
        end

        // the next packet passes whole and nothing more is lost
        read_pct = 60;
        expect_valid = 1'b0;
        packet(4, 16'd5);
        settle(400);
        if (packets_read != 21 || loss_total != lost_expected) begin
            errors++;
            $display("after reset: %0d packets read, %0d lost", packets_read, loss_total);
        end

        // back-to-back packets under valid copy upsets, none lost or repeated
        begin
            int packets_before, words_before;
            packets_before = packets_read;
            words_before   = words_read;
            read_pct       = 100;
            upsets         = 1'b1;
            stream(60, 16'd3);
            settle(20);
            upsets = 1'b0;
            settle(200);
            if (words_read - words_before != 180 || packets_read - packets_before != 60) begin
                errors++;
                $display("intake_tb: ERROR words lost or repeated under valid upsets: %0d words and %0d packets read, 180 and 60 sent",
                         words_read - words_before, packets_read - packets_before);
            end
        end

        $display("intake_tb: %0d packets read, %0d events lost, %0d cycles of valid upsets, %0d errors",
                 packets_read, loss_total, upset_cycles, errors);
        if (errors != 0)
            $fatal(1, "intake_tb: failed");
        $finish;
    end
endmodule
