// ============================================================================
// uplink_drv.sv
// Uplink frame driver with forwarded 50 MHz clock
// ============================================================================

// Frames come from the case file (time in ns, 24 hex digits) and from the
// testbench through queue(). Each frame starts on the first rising edge at or
// after its time, bit 95 first, data changing on the falling edge.

`timescale 1ns / 1ps

// Behavioural timing model: delays are computed at run time.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module uplink_drv (
    input  wire enable,
    output reg  clk,
    output reg  data,
    output int  frames_sent
);
    real   period_ns = 20.0;
    string path;

    typedef struct {
        realtime     at;
        logic [95:0] bits;
    } frame_t;

    frame_t pending [$];

    // CRC-16, polynomial 0x1021, initial 0xFFFF, over sequence number to data
    function automatic logic [15:0] crc16(input logic [63:0] payload);
        logic [15:0] crc = 16'hffff;
        for (int i = 63; i >= 0; i--) begin
            logic feedback = crc[15] ^ payload[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    function automatic logic [95:0] build(input logic [7:0] sequence_number, input logic [7:0] operation,
                                          input logic [15:0] address, input logic [31:0] value);
        logic [63:0] payload = {sequence_number, operation, address, value};
        return {16'heb90, payload, crc16(payload)};
    endfunction

    // insert keeping time order, later entries after equal times
    function automatic void queue(input realtime at, input logic [95:0] bits);
        frame_t f;
        int     i = 0;
        f.at   = at;
        f.bits = bits;
        while (i < pending.size() && pending[i].at <= at)
            i++;
        pending.insert(i, f);
    endfunction

    // case times count from the origin given here
    function automatic void shift(input realtime origin);
        foreach (pending[i])
            pending[i].at += origin;
    endfunction

    initial begin
        real ppm;
        int  fd;
        string line;
        int  line_no;
        ppm     = 0.0;
        line_no = 0;

        clk         = 1'b0;
        data        = 1'b0;
        frames_sent = 0;
        void'($value$plusargs("ul_ppm=%f", ppm));
        period_ns = 20.0 * (1.0 + ppm * 1.0e-6);

        if ($value$plusargs("ul_cmds=%s", path)) begin
            fd = $fopen(path, "r");
            if (fd == 0)
                $fatal(1, "uplink_drv: cannot open %s", path);
            while ($fgets(line, fd) > 0) begin
                longint      at;
                string       hex;
                logic [95:0] bits;
                int          hash;
                hash = -1;
                line_no++;
                for (int i = 0; i < line.len(); i++)
                    if (line[i] == "#") begin
                        hash = i;
                        break;
                    end
                if (hash >= 0)
                    line = line.substr(0, hash - 1);
                hex = "";
                if ($sscanf(line, "%s", hex) != 1 || hex == "")
                    continue;
                if ($sscanf(line, "%d %s", at, hex) != 2 || hex.len() != 24 || $sscanf(hex, "%h", bits) != 1)
                    $fatal(1, "uplink_drv: cannot parse line %0d of %s: %s", line_no, path, line);
                queue(at, bits);
            end
            $fclose(fd);
        end
    end

    // stretch() lengthens the next low phase, which moves every later edge
    // against the other clocks of the board
    real stretch_ns = 0.0;

    function automatic void stretch(input real ns);
        stretch_ns += ns;
    endfunction

    // free-running clock
    initial begin
        real extra;
        #(period_ns / 2.0);
        forever begin
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            extra      = stretch_ns;
            stretch_ns = 0.0;
            #(period_ns / 2.0 + extra);
        end
    end

    initial begin
        frame_t f;
        forever begin
            @(negedge clk);
            if (!enable || pending.size() == 0 || pending[0].at > $realtime + period_ns / 2.0)
                continue;
            f = pending.pop_front();
            for (int b = 95; b >= 0; b--) begin
                data = f.bits[b];
                @(negedge clk);
            end
            data = 1'b0;
            frames_sent++;
        end
    end
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
