// ============================================================================
// hyperram.sv
// Behavioural 64 Mbit HyperRAM with latency and tCSM checks
// ============================================================================

// Command-address is six bytes on both CK edges. The initial latency is
// counted in CK cycles from the rising edge of the third CA cycle, so the
// first data byte of a memory access comes on the rising edge of CK cycle
// 2 + L (single latency) or 2 + 2L (refresh collision, or fixed latency in
// CR0), CA starting in cycle 0. Register writes carry data right after CA.
// Read data and RWDS leave the part a clock-to-data delay after each CK edge,
// edge aligned. Reads of never-written words return random bytes and are
// counted. The part starts in fixed latency (CR0 bit 3 set) as the real part
// does, where every access takes the doubled latency. +hram_variable=1
// starts it in variable latency, where a refresh collision doubles it at
// random. CR0 writes are honoured. Settings come from plusargs with the
// prefix hram_.

`timescale 1ns / 1ps

// Behavioural timing model: edge processes update state in order on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module hyperram (
    input  wire       ck,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire       ck_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire       cs_n,
    input  wire       rst_n,
    inout  wire [7:0] dq,
    inout  wire       rwds
);
    localparam int WORDS = 4 * 1024 * 1024;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    real tckd_ns        = 5.0;
    real tcsm_ns        = 4000.0;
    int  refresh_pct    = 20;
    int  seed           = 1;
    int  strict_unknown = 0;
    int  flip_burst     = -1;
    int  flip_byte      = 0;
    int  flip_bit       = 0;
    int  variable       = 0;

    // ------------------------------------------------------------------------
    // State and counters
    // ------------------------------------------------------------------------
    logic [15:0] mem     [WORDS];
    bit          written [WORDS];
    logic [15:0] cr0;
    logic [15:0] cr1;

    int errors          = 0;
    int unknown_reads   = 0;
    int reads           = 0;
    int writes          = 0;
    int doubled         = 0;
    int flips_done      = 0;
    int longest_cs_ns   = 0;

    logic [7:0] dq_out;
    logic       dq_oe;
    logic       rwds_out;
    logic       rwds_oe;

    assign dq   = dq_oe   ? dq_out   : 8'bz;
    assign rwds = rwds_oe ? rwds_out : 1'bz;

    initial begin
        int v;
        if ($value$plusargs("hram_tckd_ps=%d", v))      tckd_ns        = v / 1000.0;
        if ($value$plusargs("hram_tcsm_ns=%d", v))      tcsm_ns        = v;
        if ($value$plusargs("hram_refresh_pct=%d", v))  refresh_pct    = v;
        if ($value$plusargs("hram_seed=%d", v))         seed           = v;
        if ($value$plusargs("hram_strict_unknown=%d", v)) strict_unknown = v;
        if ($value$plusargs("hram_flip_burst=%d", v))   flip_burst     = v;
        if ($value$plusargs("hram_flip_byte=%d", v))    flip_byte      = v;
        if ($value$plusargs("hram_flip_bit=%d", v))     flip_bit       = v;
        if ($value$plusargs("hram_variable=%d", v))     variable       = v;
        void'($urandom(seed));
        cr0      = (variable != 0) ? 16'h8f17 : 16'h8f1f;
        cr1      = 16'h0002;
        dq_out   = 8'd0;
        dq_oe    = 1'b0;
        rwds_out = 1'b0;
        rwds_oe  = 1'b0;
    end

    // latency code of CR0[7:4]
    function automatic int latency_clocks();
        case (cr0[7:4])
            4'b0000: return 5;
            4'b0001: return 6;
            4'b0010: return 7;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 6;
        endcase
    endfunction

    // wrapped burst length in 16-bit words, CR0[1:0]
    function automatic int wrap_words();
        case (cr0[1:0])
            2'b00: return 64;
            2'b01: return 32;
            2'b10: return 8;
            default: return 16;
        endcase
    endfunction

    function automatic int next_address(int address, int start, bit linear);
        int span;
        if (linear)
            return (address + 1) % WORDS;
        span = wrap_words();
        return (start / span) * span + (address + 1) % span;
    endfunction

    // ------------------------------------------------------------------------
    // Test hooks
    // ------------------------------------------------------------------------
    task automatic flip(input int byte_address, input int bit_index);
        logic [21:0] w;
        logic [3:0]  b;
        w = 22'((byte_address / 2) % WORDS);
        b = 4'((byte_address % 2 == 0) ? 8 + bit_index : bit_index);
        mem[w][b] = ~mem[w][b];
        flips_done++;
        $display("%t hyperram: flipped bit %0d of byte 0x%06x", $realtime, bit_index, byte_address);
    endtask

    function automatic void report();
        $display("hyperram: %0d reads, %0d writes, %0d doubled latency, %0d unknown reads, %0d flips, %0d errors, longest CS# low %0d ns",
                 reads, writes, doubled, unknown_reads, flips_done, errors, longest_cs_ns);
    endfunction

    // ------------------------------------------------------------------------
    // tCSM
    // ------------------------------------------------------------------------
    realtime cs_fall = 0.0;
    always @(negedge cs_n) cs_fall = $realtime;
    always @(posedge cs_n) begin
        int low_ns;
        low_ns = int'($realtime - cs_fall);
        if (low_ns > longest_cs_ns)
            longest_cs_ns = low_ns;
        if ($realtime - cs_fall > tcsm_ns) begin
            errors++;
            $display("%t ERROR hyperram: CS# low for %0d ns, tCSM is %0d ns", $realtime, low_ns, int'(tcsm_ns));
        end
    end

    // ------------------------------------------------------------------------
    // Read output, delayed from the CK edge
    // ------------------------------------------------------------------------
    task automatic drive_late(input logic [7:0] value, input logic strobe, input logic enable);
        fork
            begin
                #(tckd_ns);
                dq_out   = value;
                rwds_out = strobe;
                dq_oe    = enable;
                rwds_oe  = enable;
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Transactions
    // ------------------------------------------------------------------------
    logic [47:0] ca;
    int          cycle;
    bit          long_latency;

    task automatic wait_edge(output bit aborted);
        @(ck or posedge cs_n);
        aborted = cs_n;
    endtask

    initial begin
        bit  aborted;
        bit  is_read, is_register, linear;
        int  address, start, first_data, data_edges;
        int  words_done;
        logic [7:0] high_byte;

        forever begin
            @(negedge cs_n);
            if (!rst_n)
                continue;

            // refresh collision decided at CS# fall
            long_latency = cr0[3] || ($urandom % 100 < refresh_pct);
            rwds_out     = long_latency;
            rwds_oe      = 1'b1;

            // CA phase, six edges starting with a rising edge
            aborted = 0;
            if (ck) begin
                errors++;
                $display("%t ERROR hyperram: CK high at CS# fall", $realtime);
            end
            for (int e = 0; e < 6 && !aborted; e++) begin
                wait_edge(aborted);
                if (!aborted)
                    ca = {ca[39:0], dq};
            end
            rwds_oe = 1'b0;
            if (aborted) begin
                if (ck !== 1'b0) begin
                    errors++;
                    $display("%t ERROR hyperram: CS# rose inside command-address", $realtime);
                end
                continue;
            end

            is_read     = ca[47];
            is_register = ca[46];
            linear      = ca[45];
            address     = {ca[44:16], ca[2:0]} % WORDS;
            start       = address;
            if (long_latency && !is_register)
                doubled++;

            // CA ended on the falling edge of cycle 2
            if (is_register && !is_read)
                first_data = 3;
            else
                first_data = 2 + latency_clocks() * (long_latency ? 2 : 1);
            cycle      = 2;
            data_edges = 0;
            words_done = 0;

            if (is_read) begin
                // RWDS low through the latency, then edge aligned with data
                drive_late(8'd0, 1'b0, 1'b1);
                while (!aborted) begin
                    wait_edge(aborted);
                    if (aborted)
                        break;
                    if (ck)
                        cycle++;
                    if (cycle >= first_data && (ck || data_edges > 0)) begin
                        logic [15:0] word;
                        if (is_register)
                            word = (address == 0) ? 16'h0c81 : (address == 1) ? 16'h0000 :
                                   (address == 'h800) ? cr0 : (address == 'h801) ? cr1 : 16'h0000;
                        else if (written[address])
                            word = mem[address];
                        else begin
                            word = 16'($urandom);
                            if (ck) begin
                                unknown_reads++;
                                if (strict_unknown != 0) begin
                                    errors++;
                                    $display("%t ERROR hyperram: read of never-written word 0x%06x", $realtime, address);
                                end
                            end
                        end
                        drive_late(ck ? word[15:8] : word[7:0], ck, 1'b1);
                        data_edges++;
                        if (!ck) begin
                            address = next_address(address, start, linear);
                            words_done++;
                        end
                    end
                end
                drive_late(8'd0, 1'b0, 1'b0);
                if (words_done > 0)
                    reads++;
            end else begin
                while (!aborted) begin
                    wait_edge(aborted);
                    if (aborted)
                        break;
                    if (ck)
                        cycle++;
                    if (cycle >= first_data && (ck || data_edges > 0)) begin
                        if (ck) begin
                            high_byte = dq;
                            if (!is_register && rwds !== 1'b1) begin
                                mem[address][15:8] = high_byte;
                                written[address]   = 1'b1;
                            end
                        end else begin
                            if (is_register) begin
                                if (address == 'h800) cr0 = {high_byte, dq};
                                if (address == 'h801) cr1 = {high_byte, dq};
                                $display("%t hyperram: register 0x%03x written with 0x%02x%02x", $realtime, address, high_byte, dq);
                            end else if (rwds !== 1'b1) begin
                                mem[address][7:0] = dq;
                                written[address]  = 1'b1;
                            end
                            address = next_address(address, start, linear);
                            words_done++;
                        end
                        data_edges++;
                    end
                end
                if (!is_register && words_done > 0) begin
                    writes++;
                    if (writes - 1 == flip_burst)
                        flip(2 * start + flip_byte, flip_bit);
                end
            end
        end
    end

    // reset returns the configuration registers to their defaults
    always @(negedge rst_n) begin
        cr0 = (variable != 0) ? 16'h8f17 : 16'h8f1f;
        cr1 = 16'h0002;
    end
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
