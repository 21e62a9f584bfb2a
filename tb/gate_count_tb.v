// ============================================================================
// gate_count_tb.v
// Counter RAM netlist under upsets of either copy
// ============================================================================

`timescale 1ns / 1ps

module gate_count_tb;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [2:0]  rst = 3'b111;
    reg  [95:0] add = 96'd0;
    reg  [4:0]  rd_slot = 5'd5;
    wire [31:0] rd_value;
    wire        rd_corrected, rd_uncorrectable;
    wire        err_corrected, err_uncorrectable;
    wire [4:0]  err_slot;

    // Word 5 of each copy, and the last word that the pass wrote there. The
    // instance and the tasks that read and flip the cells are generated from
    // the netlist, because the cell that holds a bit is known only there.
    reg [38:0] port_word = 39'd0, pass_word = 39'd0, written_word = 39'd0;

    `include "gate_count_netlist.vh"

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    integer    events;
    reg [38:0] flips;
    reg        in_port;

    initial begin
        if (!$value$plusargs("events=%d", events))
            events = 100;
        if (!$value$plusargs("flips=%h", flips))
            flips = 39'h11;
        in_port = !$test$plusargs("pass_copy");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    reg     logging = 1'b0;
    reg     flipped = 1'b0;
    integer index;

    initial begin
        repeat (5) @(posedge clk);
        rst <= 3'b000;
        @(posedge clk);
        logging <= 1'b1;

        // one event a cycle to slot 5, below the pending count's limit
        repeat (events) begin
            add[17:15] <= 3'd1;
            @(posedge clk);
        end
        add <= 96'd0;
        repeat (60) @(posedge clk);

        // The flip waits for the pass's write of word 5, so the upset stays
        // in its copy for a whole pass.
        @(posedge clk);
        while (!writing_word)
            @(posedge clk);
        @(negedge clk);
        for (index = 0; index < 39; index = index + 1)
            if (flips[index]) begin
                if (in_port)
                    flip_port(index);
                else
                    flip_pass(index);
            end
        flipped = 1'b1;

        repeat (300) @(posedge clk);
        @(negedge clk);
        $display("gate_count_tb: done");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------
    // The words are sampled at the edge on which the port captures its read,
    // before that edge's write lands, so each trace line pairs the value and
    // flags read with the state of the word they were read from.
    reg port_upset = 1'b0, pass_upset = 1'b0;

    always @(posedge clk) begin
        sample_words;
        port_upset = port_word !== written_word;
        pass_upset = pass_word !== written_word;
        note_write;
    end

    always @(negedge clk)
        if (logging)
            $display("trace %0d %0d %0d %h %b %b %b %b %h", flipped, port_upset, pass_upset,
                     rd_value, rd_corrected, rd_uncorrectable, err_corrected, err_uncorrectable,
                     err_slot);

    initial begin
        #100000;
        $display("gate_count_tb: time-out");
        $finish;
    end
endmodule
