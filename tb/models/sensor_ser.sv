// ============================================================================
// sensor_ser.sv
// Sensor head serializer with drifting forwarded clock
// ============================================================================

// Plays a word file onto four lanes at 500 Mb/s with a 250 MHz forwarded
// clock whose edges sit in the middle of each bit. The bit time follows
// 2 ns * (1 + ppm + wander * sin(2 pi t / wander period)) and every edge time
// is computed from the running sum, so the drift never rounds away.
//
// Word file lines: 8 hex digits (one word slot), "Z n" (clock and lanes
// stop for n word slots), "K b" (b extra bit times on every lane before the
// next word). The clock runs for a pre-roll (+preroll_ns) with idle
// lanes before the first word. At the end of the file done is set and the
// last time word repeats until the run ends.

`timescale 1ns / 1ps

// Behavioural timing model: delays are computed at run time.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module sensor_ser #(
    parameter string NAME = "a"
) (
    input  wire       enable,
    output reg        clk,
    output reg  [3:0] lanes,
    output reg        done,
    output int        words_sent
);
    string   path;
    string   map_path;
    real     ppm          = 0.0;
    real     wander_ppm   = 0.0;
    real     wander_us    = 200.0;
    real     start_ns     = 0.0;
    real     preroll_ns   = 3000.0;
    realtime next_edge         = 0.0;
    int      fd;
    int      map_fd            = 0;

    // clock loss window for the testbench's lost-flag check
    bit      stopped      = 1'b0;
    int      stop_length  = 0;

    initial begin
        clk        = 1'b0;
        lanes      = 4'd0;
        done       = 1'b0;
        words_sent = 0;
        void'($value$plusargs({"h", NAME, "_words=%s"}, path));
        void'($value$plusargs({"h", NAME, "_ppm=%f"}, ppm));
        void'($value$plusargs({"h", NAME, "_wander_ppm=%f"}, wander_ppm));
        void'($value$plusargs({"h", NAME, "_wander_us=%f"}, wander_us));
        void'($value$plusargs({"h", NAME, "_start_ns=%f"}, start_ns));
        void'($value$plusargs("preroll_ns=%f", preroll_ns));
        if ($value$plusargs({"h", NAME, "_timemap=%s"}, map_path)) begin
            map_fd = $fopen(map_path, "w");
            if (map_fd == 0)
                $fatal(1, "sensor_ser %s: cannot open %s", NAME, map_path);
        end
    end

    function automatic real bit_time(realtime now);
        real pi;
        pi = 3.14159265358979;
        return 2.0 * (1.0 + 1.0e-6 * (ppm + wander_ppm * $sin(2.0 * pi * now / (wander_us * 1000.0))));
    endfunction

    task automatic wait_until(realtime t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    // one bit time on all lanes, clock toggling mid-bit; the bit time is
    // refreshed once a word because the wander is slow
    real ui = 2.0;
    task automatic send_bit(input [3:0] value);
        wait_until(next_edge);
        lanes = value;
        wait_until(next_edge + ui / 2.0);
        clk = ~clk;
        next_edge = next_edge + ui;
    endtask

    // lane 0 carries bits 31:24
    // time map for the latency check: sensor time against simulation time
    longint  mapped = -1000;
    task automatic note_time(input [31:8] word);
        longint sensor_us;
        if (map_fd == 0 || word[31:28] != 4'b1010)
            return;
        sensor_us = longint'(word[27:8]);
        if (sensor_us < mapped || sensor_us >= mapped + 4) begin
            $fwrite(map_fd, "%0d %0d\n", longint'(next_edge), sensor_us);
            mapped = sensor_us;
        end
    endtask

    task automatic send_word(input [31:0] word);
        note_time(word[31:8]);
        ui = bit_time(next_edge);
        for (int b = 7; b >= 0; b--)
            send_bit({word[b], word[8 + b], word[16 + b], word[24 + b]});
        words_sent++;
    endtask

    task automatic stop_slots(input int slots);
        wait_until(next_edge);
        lanes = 4'd0;
        clk   = 1'b0;
        for (int s = 0; s < slots * 8; s++)
            next_edge = next_edge + bit_time(next_edge);
        stop_length = slots;
        stopped     = 1'b1;
        wait_until(next_edge);
        stopped     = 1'b0;
    endtask

    task automatic fatal_line(input string line);
        $fatal(1, "sensor_ser %s: cannot parse line: %s", NAME, line);
    endtask

    initial begin
        string    line;
        string    text;
        int       number;
        int       line_no;
        bit [31:0] word;
        realtime  preroll_end;
        bit [31:0] last_time_word;

        line_no = 0;
        last_time_word = 32'd0;
        wait (enable);
        if (path == "") begin
            done = 1'b1;
        end else begin
            fd = $fopen(path, "r");
            if (fd == 0)
                $fatal(1, "sensor_ser %s: cannot open %s", NAME, path);
            next_edge = ($realtime > start_ns) ? $realtime : start_ns;

            // The clock runs with idle lanes before the first word, so the
            // receiver is out of reset when the case starts. All-zero words
            // are never time words, so the receiver only hunts through them.
            preroll_end = next_edge + preroll_ns;
            while (next_edge < preroll_end)
                send_bit(4'd0);
            while ($fgets(line, fd) > 0) begin
                int hash;
                line_no++;
                hash = -1;
                for (int i = 0; i < line.len(); i++)
                    if (line[i] == "#") begin
                        hash = i;
                        break;
                    end
                if (hash >= 0)
                    line = line.substr(0, hash - 1);
                text = "";
                if ($sscanf(line, "%s", text) != 1 || text == "")
                    continue;
                if (text == "Z") begin
                    if ($sscanf(line, "%s %d", text, number) != 2 || number < 0)
                        fatal_line(line);
                    stop_slots(number);
                end else if (text == "K") begin
                    if ($sscanf(line, "%s %d", text, number) != 2 || number < 1 || number > 7)
                        fatal_line(line);
                    for (int b = 0; b < number; b++)
                        send_bit(lanes);
                end else begin
                    if (text.len() != 8 || $sscanf(text, "%h", word) != 1)
                        fatal_line(line);
                    send_word(word);
                    if (word[31:28] == 4'b1010)
                        last_time_word = word;
                end
            end
            $fclose(fd);
            if (map_fd != 0)
                $fclose(map_fd);

            // The sensor keeps repeating its last time word, which holds
            // sensor time still and so changes no output, rather than
            // stopping, which the receiver would report as a lost head.
            done = 1'b1;
            if (last_time_word == 32'd0) begin
                wait_until(next_edge);
                lanes = 4'd0;
                clk   = 1'b0;
            end else begin
                forever send_word(last_time_word);
            end
        end
    end
endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
