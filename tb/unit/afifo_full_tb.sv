// ============================================================================
// afifo_full_tb.sv
// FIFO full flag against both read pointer ages
// ============================================================================

module afifo_full_tb;
    localparam AW    = 4;
    localparam W     = 16;
    localparam DEPTH = 1 << AW;

    logic wclk = 0, rclk = 0;
    logic [2:0] wrst = 3'b111, rrst = 3'b111;
    realtime wperiod = 5.0, rperiod = 7.3;
    always #(wperiod / 2) wclk = ~wclk;
    always #(rperiod / 2) rclk = ~rclk;

    logic          w_valid = 0;
    logic  [W-1:0] w_data = 0;
    wire           w_ready, w_up;
    wire   [AW:0]  w_level;
    logic          r_ready = 0;
    wire           r_valid, r_up, r_corrected, r_uncorrectable;
    wire   [W-1:0] r_data;

    afifo #(.W(W), .AW(AW)) dut (
        .wclk(wclk), .wrst(wrst), .w_valid(w_valid), .w_ready(w_ready), .w_data(w_data),
        .w_level(w_level), .w_up(w_up),
        .rclk(rclk), .rrst(rrst), .r_valid(r_valid), .r_ready(r_ready), .r_data(r_data),
        .r_corrected(r_corrected), .r_uncorrectable(r_uncorrectable), .r_up(r_up));

    int errors = 0, accepted = 0, full_cycles = 0, late = 0, r_pct = 50;
    int fault_check = 0;
    logic [AW:0] rbin_prev = 0, fill_now, fill_prev;
    logic [W-1:0] next_write = 0, next_read = 0;

    // A refusal may lag a read by one cycle of the read pointer, no more.
    always @(negedge wclk) begin
        fill_now  = dut.wbin - dut.rbin_w;
        fill_prev = dut.wbin - rbin_prev;
        if (w_up) begin
            if (fill_now == DEPTH) begin
                full_cycles++;
                if (w_ready) begin
                    errors++;
                    $display("%t ready while full", $realtime);
                end
            end
            if (!w_ready && fill_prev != DEPTH) begin
                errors++;
                $display("%t refused with room against the previous read pointer", $realtime);
            end
            if (!w_ready && fill_now != DEPTH)
                late++;
        end
        rbin_prev = dut.rbin_w;
    end

    // With fault_check the writer counts a write as taken whatever w_ready
    // says, which the in-order data check must catch.
    always @(posedge wclk) begin
        if (w_valid && (w_ready || fault_check != 0)) begin
            accepted++;
            next_write <= next_write + 1'b1;
            w_data     <= next_write + 1'b1;
        end else begin
            w_data <= next_write;
        end
        w_valid <= ($urandom_range(7) != 0);
    end

    always @(posedge rclk) begin
        if (r_valid && r_ready) begin
            if (r_data != next_read) begin
                errors++;
                if (errors < 5)
                    $display("%t read %h, expected %h", $realtime, r_data, next_read);
            end
            next_read <= next_read + 1'b1;
        end
        r_ready <= ($urandom_range(99) < r_pct);
    end

    initial begin
        void'($value$plusargs("fault_check=%d", fault_check));
        #100 wrst = 0; rrst = 0;
        #40000 r_pct = 95;
        #40000 wperiod = 9.1; rperiod = 4.0; r_pct = 30;
        #40000 r_pct = 5;
        #40000;
        $display("afifo_full_tb: %0d accepted, %0d full cycles, %0d late refusals, %0d errors",
                 accepted, full_cycles, late, errors);
        if (errors != 0 || full_cycles == 0)
            $fatal(1, "afifo_full_tb: failed");
        $finish;
    end
endmodule
