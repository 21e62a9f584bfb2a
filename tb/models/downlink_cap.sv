// ============================================================================
// downlink_cap.sv
// Downlink receiver writing one hex digit per link cycle
// ============================================================================

// The clock is edge aligned with the data, so each bit is taken a quarter
// period after the edge that launched it. Bits 3:2 of a digit are lane 0
// (rising, falling), bits 1:0 lane 1. Digits start at the first rising edge
// and run in lines of 64.

`timescale 1ns / 1ps

// Behavioural timing model: delays are computed at run time.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module downlink_cap (
    input  wire       clk,
    input  wire [1:0] lanes,
    input  wire       enable,
    output int        cycles
);
    real     sample_ns = 2.5;
    string   path;
    int      fd = 0;
    realtime last_rise = 0.0;
    reg [1:0] first;
    int      in_line = 0;

    initial begin
        int v;
        cycles = 0;
        if ($value$plusargs("dl_sample_ps=%d", v))
            sample_ns = v / 1000.0;
        if ($value$plusargs("dl_bits=%s", path)) begin
            fd = $fopen(path, "w");
            if (fd == 0)
                $fatal(1, "downlink_cap: cannot open %s", path);
        end
    end

    always @(posedge clk) begin
        if (last_rise > 0.0)
            sample_ns = ($realtime - last_rise) / 4.0;
        last_rise = $realtime;
        #(sample_ns);
        first = lanes;
    end

    always @(negedge clk) begin
        #(sample_ns);
        if (cycles == 0 && fd != 0)
            $fwrite(fd, "# first cycle at %0d ps\n", longint'($realtime * 1000.0 - 5000.0 - sample_ns * 1000.0));
        if (enable && fd != 0) begin
            $fwrite(fd, "%1h", {first[0], lanes[0], first[1], lanes[1]});
            in_line++;
            if (in_line == 64) begin
                $fwrite(fd, "\n");
                in_line = 0;
            end
        end
        cycles++;
    end

    function automatic void close();
        if (fd != 0) begin
            if (in_line != 0)
                $fwrite(fd, "\n");
            $fclose(fd);
            fd = 0;
        end
    endfunction
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
