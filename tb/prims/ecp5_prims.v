// ============================================================================
// ecp5_prims.v
// Behavioural ECP5 clock, I/O and RAM primitives for simulation
// ============================================================================

// Written from the documented cell behaviour. Input registers check a setup
// and hold window around their sampling edge and capture a random bit when
// data moves inside it, so a read capture phase that sits on a data edge
// fails in simulation as it would on the board. The window is an assumed
// figure, set with +io_setup_ps and +io_hold_ps.

`timescale 1ns / 1ps

// Cell port and parameter lists follow the vendor library, so unused ones
// stay, and the edge processes use blocking updates on purpose.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */

// ----------------------------------------------------------------------------
// Sampling window shared by the input registers
// ----------------------------------------------------------------------------
package ecp5_sim_pkg;
    bit  window_read = 0;
    real setup_ns    = 0.15;
    real hold_ns     = 0.15;
    int  violations  = 0;

    function automatic void load_window();
        int ps;
        if (window_read)
            return;
        window_read = 1;
        if ($value$plusargs("io_setup_ps=%d", ps)) setup_ns = ps / 1000.0;
        if ($value$plusargs("io_hold_ps=%d",  ps)) hold_ns  = ps / 1000.0;
    endfunction
endpackage

// ----------------------------------------------------------------------------
// IDDRX1F: 1:2 DDR input, Q0 is the rising-edge bit, Q1 the falling-edge bit
// ----------------------------------------------------------------------------
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    import ecp5_sim_pkg::*;
    realtime last_change = -1.0e9;
    realtime last_edge   = -1.0e9;
    reg      rise_bit, fall_bit;

    initial begin
        load_window();
        {Q0, Q1, rise_bit, fall_bit} = 4'd0;
    end

    // hold check corrupts the bit just taken
    always @(D) begin
        last_change = $realtime;
        if ($realtime > last_edge && $realtime - last_edge < hold_ns) begin
            violations++;
            if (SCLK) rise_bit = 1'($urandom);
            else      fall_bit = 1'($urandom);
        end
    end

    always @(negedge SCLK) begin
        last_edge = $realtime;
        fall_bit  = ($realtime - last_change < setup_ns) ? 1'($urandom) : D;
        if ($realtime - last_change < setup_ns) violations++;
    end

    // The rising-edge bit is held one cycle so that Q0 precedes Q1 in time.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            {Q0, Q1} <= 2'd0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
            last_edge = $realtime;
            if ($realtime - last_change < setup_ns) violations++;
            rise_bit  = ($realtime - last_change < setup_ns) ? 1'($urandom) : D;
        end
endmodule

// ----------------------------------------------------------------------------
// IDDRX2F: 1:4 DDR input on ECLK, Q0 oldest bit, word on SCLK
// ----------------------------------------------------------------------------
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);
    import ecp5_sim_pkg::*;
    realtime last_change = -1.0e9;
    realtime last_edge   = -1.0e9;

    // bit history, newest in bit 0
    reg [7:0] history;
    reg [1:0] slip;
    reg       align_seen;

    initial begin
        load_window();
        history    = 8'd0;
        slip       = 2'd0;
        align_seen = 1'b0;
        {Q0, Q1, Q2, Q3} = 4'd0;
    end

    always @(D) begin
        last_change = $realtime;
        if ($realtime > last_edge && $realtime - last_edge < hold_ns) begin
            violations++;
            history[0] = 1'($urandom);
        end
    end

    always @(ECLK) begin
        last_edge = $realtime;
        if ($realtime - last_change < setup_ns) begin
            violations++;
            history = {history[6:0], 1'($urandom)};
        end else begin
            history = {history[6:0], D};
        end
    end

    // Each ALIGNWD pulse moves the word boundary one bit later.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            {Q0, Q1, Q2, Q3} <= 4'd0;
            slip       <= 2'd0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen)
                slip <= slip + 2'd1;
            {Q0, Q1, Q2, Q3} <= history[{1'b0, slip} +: 4];
        end
endmodule

// ----------------------------------------------------------------------------
// ODDRX1F: 2:1 DDR output, D0 in the high phase, D1 in the low phase
// ----------------------------------------------------------------------------
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);
    reg low_bit;
    initial begin
        Q       = 1'b0;
        low_bit = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q       <= 1'b0;
            low_bit <= 1'b0;
        end else begin
            Q       <= D0;
            low_bit <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            Q <= low_bit;
endmodule

// ----------------------------------------------------------------------------
// ODDRX2F: 4:1 DDR output on ECLK, D0 first
// ----------------------------------------------------------------------------
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);
    reg [3:0] word;
    reg [3:0] shift;
    reg [1:0] index;
    initial begin
        Q     = 1'b0;
        word  = 4'd0;
        shift = 4'd0;
        index = 2'd0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) word <= 4'd0;
        else     word <= {D3, D2, D1, D0};

    always @(posedge SCLK) index <= 2'd0;

    always @(ECLK) begin
        if (index == 2'd0)
            shift = word;
        Q     <= shift[index];
        index <= index + 2'd1;
    end
endmodule

// ----------------------------------------------------------------------------
// ECLKSYNCB: edge clock gate, STOP takes effect while the clock is low
// ----------------------------------------------------------------------------
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg stopped;
    initial stopped = 1'b0;
    always @(negedge ECLKI) stopped <= STOP;
    assign ECLKO = ECLKI & ~stopped;
endmodule

// ----------------------------------------------------------------------------
// CLKDIVF: divide by 2, RST holds the output low, ALIGNWD slips one input
// cycle
// ----------------------------------------------------------------------------
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    reg align_seen;
    initial begin
        CDIVX      = 1'b0;
        align_seen = 1'b0;
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF model supports DIV = \"2.0\" only, got %s", DIV);
    end

    always @(posedge CLKI or posedge RST)
        if (RST) begin
            CDIVX      <= 1'b0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (!(ALIGNWD && !align_seen))
                CDIVX <= ~CDIVX;
        end
endmodule

// ----------------------------------------------------------------------------
// DELAYG and DELAYF: input delay lines, 25 ps a tap (assumed)
// ----------------------------------------------------------------------------
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);
    initial Z = 1'b0;
    always @(A) Z <= #(DEL_VALUE * 0.025) A;
endmodule

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);
    integer taps;
    initial begin
        Z    = 1'b0;
        taps = DEL_VALUE;
    end

    // DIRECTION 0 adds a tap, 1 removes one
    always @(negedge LOADN) taps = DEL_VALUE;
    always @(posedge MOVE)
        if (LOADN) begin
            if (!DIRECTION && taps < 127) taps = taps + 1;
            else if (DIRECTION && taps > 0) taps = taps - 1;
        end

    assign CFLAG = (taps == 127 && !DIRECTION) || (taps == 0 && DIRECTION);
    always @(A) Z <= #(taps * 0.025) A;
endmodule

// ----------------------------------------------------------------------------
// BB: bidirectional pad, T high releases the pad
// ----------------------------------------------------------------------------
// The Yosys cell library has its own BB, so a gate-level build leaves this
// one out (ECP5_CELLS_SIM).
`ifndef ECP5_CELLS_SIM
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
`else

// ----------------------------------------------------------------------------
// GATE_IO: pad of a gate-level netlist
// ----------------------------------------------------------------------------
// The library's TRELLIS_IO tests T for a floating value, which the Verilator
// build rejects, so the gate-level flow renames every TRELLIS_IO to this model.
module GATE_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    generate
        if (DIR == "INPUT") begin : g_input
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule

// ----------------------------------------------------------------------------
// GATE_DP16KD: block RAM of a gate-level netlist
// ----------------------------------------------------------------------------
// The installed Yosys library declares DP16KD as an empty black box, whose
// outputs Verilator leaves at zero, so the gate-level flow renames every
// DP16KD to this model. It covers the modes that synth_ecp5 maps to: 18-bit
// true dual port (AD[13:4] word, AD[1:0] byte enables) and 36-bit pseudo dual
// port (A writes, B reads, AD[13:5] word, AD[3:0] byte enables, data {B, A}),
// both without output registers. Any other setting stops the run.
module GATE_DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  wire ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  wire ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    localparam bit WIDE = (DATA_WIDTH_A == 36);

    // pins as buses
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                          ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                          ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    reg  [17:0] out_a, out_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    wire clock_a    = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b    = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire selected_a = ({CSA2, CSA1, CSA0} == chip_select(CSDECODE_A));
    wire selected_b = ({CSB2, CSB1, CSB0} == chip_select(CSDECODE_B));
    wire reset_a    = RSTA && RESETMODE == "ASYNC";
    wire reset_b    = RSTB && RESETMODE == "ASYNC";

    function automatic [2:0] chip_select(input [8*5-1:0] code);
        chip_select = {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
    endfunction

    // 18-bit words, a 36-bit word is the pair {2n + 1, 2n}
    reg [17:0] words [0:1023];

    function automatic [319:0] slice(input integer index);
        case (index)
            'h00: slice = INITVAL_00;
            'h01: slice = INITVAL_01;
            'h02: slice = INITVAL_02;
            'h03: slice = INITVAL_03;
            'h04: slice = INITVAL_04;
            'h05: slice = INITVAL_05;
            'h06: slice = INITVAL_06;
            'h07: slice = INITVAL_07;
            'h08: slice = INITVAL_08;
            'h09: slice = INITVAL_09;
            'h0A: slice = INITVAL_0A;
            'h0B: slice = INITVAL_0B;
            'h0C: slice = INITVAL_0C;
            'h0D: slice = INITVAL_0D;
            'h0E: slice = INITVAL_0E;
            'h0F: slice = INITVAL_0F;
            'h10: slice = INITVAL_10;
            'h11: slice = INITVAL_11;
            'h12: slice = INITVAL_12;
            'h13: slice = INITVAL_13;
            'h14: slice = INITVAL_14;
            'h15: slice = INITVAL_15;
            'h16: slice = INITVAL_16;
            'h17: slice = INITVAL_17;
            'h18: slice = INITVAL_18;
            'h19: slice = INITVAL_19;
            'h1A: slice = INITVAL_1A;
            'h1B: slice = INITVAL_1B;
            'h1C: slice = INITVAL_1C;
            'h1D: slice = INITVAL_1D;
            'h1E: slice = INITVAL_1E;
            'h1F: slice = INITVAL_1F;
            'h20: slice = INITVAL_20;
            'h21: slice = INITVAL_21;
            'h22: slice = INITVAL_22;
            'h23: slice = INITVAL_23;
            'h24: slice = INITVAL_24;
            'h25: slice = INITVAL_25;
            'h26: slice = INITVAL_26;
            'h27: slice = INITVAL_27;
            'h28: slice = INITVAL_28;
            'h29: slice = INITVAL_29;
            'h2A: slice = INITVAL_2A;
            'h2B: slice = INITVAL_2B;
            'h2C: slice = INITVAL_2C;
            'h2D: slice = INITVAL_2D;
            'h2E: slice = INITVAL_2E;
            'h2F: slice = INITVAL_2F;
            'h30: slice = INITVAL_30;
            'h31: slice = INITVAL_31;
            'h32: slice = INITVAL_32;
            'h33: slice = INITVAL_33;
            'h34: slice = INITVAL_34;
            'h35: slice = INITVAL_35;
            'h36: slice = INITVAL_36;
            'h37: slice = INITVAL_37;
            'h38: slice = INITVAL_38;
            'h39: slice = INITVAL_39;
            'h3A: slice = INITVAL_3A;
            'h3B: slice = INITVAL_3B;
            'h3C: slice = INITVAL_3C;
            'h3D: slice = INITVAL_3D;
            'h3E: slice = INITVAL_3E;
            'h3F: slice = INITVAL_3F;
            default: slice = 320'h0;
        endcase
    endfunction

    integer       row, column;
    reg   [319:0] initial_row;
    initial begin
        out_a = 18'd0;
        out_b = 18'd0;
        for (row = 0; row < 64; row = row + 1) begin
            initial_row = slice(row);
            for (column = 0; column < 16; column = column + 1)
                words[row * 16 + column] = initial_row[column * 20 +: 18];
        end
        if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
            $fatal(1, "GATE_DP16KD %m: widths %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "GATE_DP16KD %m: output registers not modelled");
    end

    // port A: write, and read in 18-bit mode
    always @(posedge clock_a or posedge reset_a)
        if (reset_a) begin
            if (!WIDE) out_a <= 18'd0;
        end else if (CEA && selected_a) begin
            if (WIDE) begin
                if (WEA) begin
                    if (addr_a[0]) words[{addr_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
                    if (addr_a[1]) words[{addr_a[13:5], 1'b0}][17:9] <= data_a[17:9];
                    if (addr_a[2]) words[{addr_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
                    if (addr_a[3]) words[{addr_a[13:5], 1'b1}][17:9] <= data_b[17:9];
                end
            end else if (WEA) begin
                if (addr_a[0]) words[addr_a[13:4]][8:0]  <= data_a[8:0];
                if (addr_a[1]) words[addr_a[13:4]][17:9] <= data_a[17:9];
                if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= words[addr_a[13:4]];
                else if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= data_a;
            end else begin
                out_a <= words[addr_a[13:4]];
            end
        end

    // port B: read of both halves in 36-bit mode
    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            out_b <= 18'd0;
            if (WIDE) out_a <= 18'd0;
        end else if (CEB && selected_b) begin
            if (WIDE) begin
                out_a <= words[{addr_b[13:5], 1'b0}];
                out_b <= words[{addr_b[13:5], 1'b1}];
            end else if (WEB) begin
                if (addr_b[0]) words[addr_b[13:4]][8:0]  <= data_b[8:0];
                if (addr_b[1]) words[addr_b[13:4]][17:9] <= data_b[17:9];
                if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= words[addr_b[13:4]];
                else if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= data_b;
            end else begin
                out_b <= words[addr_b[13:4]];
            end
        end
endmodule
`endif

// ----------------------------------------------------------------------------
// EHXPLLL: frequency synthesis, static phases and dynamic phase steps
// ----------------------------------------------------------------------------
// Output n has period DIV_n VCO periods and sits CPHASE_n + FPHASE_n / 8 VCO
// periods after a common VCO edge. The feedback output is aligned with CLKI.
// A falling edge on PHASESTEP moves the output picked by PHASESEL (0 CLKOS,
// 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by one eighth of a VCO period, later when
// PHASEDIR is 0 and earlier when it is 1. PHASELOADREG restores the static
// phases.
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    localparam int LOCK_CYCLES = 32;

    // outputs in PHASESEL order
    function automatic int divider(input int n);
        case (n)
            0:       return CLKOS_DIV;
            1:       return CLKOS2_DIV;
            2:       return CLKOS3_DIV;
            default: return CLKOP_DIV;
        endcase
    endfunction

    function automatic int eighths(input int n);
        case (n)
            0:       return CLKOS_CPHASE * 8 + CLKOS_FPHASE;
            1:       return CLKOS2_CPHASE * 8 + CLKOS2_FPHASE;
            2:       return CLKOS3_CPHASE * 8 + CLKOS3_FPHASE;
            default: return CLKOP_CPHASE * 8 + CLKOP_FPHASE;
        endcase
    endfunction

    function automatic bit enabled(input int n);
        string value;
        case (n)
            0:       value = CLKOS_ENABLE;
            1:       value = CLKOS2_ENABLE;
            2:       value = CLKOS3_ENABLE;
            default: value = CLKOP_ENABLE;
        endcase
        return value == "ENABLED";
    endfunction

    // feedback output and phase stepping, decoded from the string settings
    int    FB = 3;
    bit    stepping = 1'b0;
    string text;
    initial begin
        text = FEEDBK_PATH;
        if (text == "CLKOS"  || text == "INT_OS")  FB = 0;
        if (text == "CLKOS2" || text == "INT_OS2") FB = 1;
        if (text == "CLKOS3" || text == "INT_OS3") FB = 2;
        text = DPHASE_SOURCE;
        stepping = (text == "ENABLED");
    end

    realtime last_in     = -1.0;
    realtime in_period   = 0.0;
    realtime vco_period  = 0.0;
    realtime origin      = 0.0;
    int      stable      = 0;
    int      steps [4]   = '{0, 0, 0, 0};
    bit      running     = 0;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = (FB == 3) ? CLKOP : (FB == 0) ? CLKOS : (FB == 1) ? CLKOS2 : CLKOS3;

    initial begin
        {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'd0;
        if (CLKI_DIV < 1 || CLKFB_DIV < 1)
            $fatal(1, "EHXPLLL %m: bad divider");
    end

    // input period and lock
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable  = 0;
            LOCK    = 1'b0;
            running = 0;
        end else begin
            if (last_in >= 0.0) begin
                realtime period;
                period = $realtime - last_in;
                if (in_period > 0.0 && (period > in_period * 1.01 || period < in_period * 0.99)) begin
                    stable  = 0;
                    LOCK    = 1'b0;
                    running = 0;
                end
                in_period = period;
                stable++;
            end
            last_in = $realtime;
            if (stable == LOCK_CYCLES && !running) begin
                // fout(feedback) = fin * CLKFB_DIV / CLKI_DIV
                vco_period = in_period * CLKI_DIV / (CLKFB_DIV * divider(FB));
                origin     = $realtime - eighths(FB) * vco_period / 8.0;
                running    = 1;
                LOCK       = 1'b1;
            end
        end
    end

    // dynamic phase steps
    always @(negedge PHASESTEP)
        if (stepping)
            steps[{PHASESEL1, PHASESEL0}] += PHASEDIR ? -1 : 1;

    always @(posedge PHASELOADREG)
        steps = '{0, 0, 0, 0};

    function automatic realtime edge_time(int n, longint k);
        return origin + ((eighths(n) + steps[n]) / 8.0 + k * divider(n) / 2.0) * vco_period;
    endfunction

    task automatic drive(int n, bit level);
        case (n)
            0: CLKOS  = level;
            1: CLKOS2 = level;
            2: CLKOS3 = level;
            default: CLKOP = level;
        endcase
    endtask

    // Half period k of output n ends at edge_time(n, k + 1).
    task automatic run_output(int n);
        longint  k;
        realtime wait_ns;
        forever begin
            wait (running);
            k = 0;
            while (edge_time(n, k) < $realtime)
                k++;
            while (running) begin
                wait_ns = edge_time(n, k) - $realtime;
                if (wait_ns > 0.0)
                    #(wait_ns);
                if (!running)
                    break;
                drive(n, enabled(n) && (k % 2 == 0));
                k++;
            end
            drive(n, 1'b0);
        end
    endtask

    initial begin
        fork
            run_output(0);
            run_output(1);
            run_output(2);
            run_output(3);
        join_none
    end
endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
