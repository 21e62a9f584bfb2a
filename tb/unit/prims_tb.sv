// ============================================================================
// prims_tb.sv
// Checks of the primitive and HyperRAM behavioural models
// ============================================================================

`timescale 1ns / 1ps

// Testbench code: processes update state in order, delays are computed at
// run time and check expressions mix widths.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module prims_tb;
    int errors = 0;
    int fault_check = 0;

    task automatic show(input string what, input real value);
        $display("prims_tb: %s = %0.4f", what, value);
    endtask

    task automatic check(input string what, input bit ok);
        if (fault_check != 0 && what == "CLKOP period")
            ok = !ok;
        if (!ok) begin
            errors++;
            $display("%t prims_tb: %s failed", $realtime, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // PLL at the hram settings
    // ------------------------------------------------------------------------
    reg osc = 1'b0;
    always #20 osc = ~osc;

    wire op, os, os2, os3, lock;
    reg  [1:0] phasesel = 2'd2;
    reg  phasedir = 1'b0, phasestep = 1'b0;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_DIV(6), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4),
        .CLKOS2_DIV(6), .CLKOS2_ENABLE("ENABLED"), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0),
        .CLKOS3_DIV(6), .CLKOS3_ENABLE("ENABLED"), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(0),
        .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
    ) u_pll (
        .CLKI(osc), .CLKFB(op), .PHASESEL1(phasesel[1]), .PHASESEL0(phasesel[0]),
        .PHASEDIR(phasedir), .PHASESTEP(phasestep), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0), .CLKOP(op), .CLKOS(os), .CLKOS2(os2), .CLKOS3(os3), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    wire core, core_lock;
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) u_core_pll (
        .CLKI(osc), .CLKFB(core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    realtime t_op;
    always @(posedge op) t_op = $realtime;

    function automatic bit near(input real a, input real b);
        return (a - b < 0.002) && (b - a < 0.002);
    endfunction

    task automatic check_pll();
        realtime first, lag_before;
        wait (lock && core_lock);
        @(posedge op); first = $realtime;
        @(posedge op);
        check("CLKOP period", near($realtime - first, 10.0));
        @(posedge core); first = $realtime;
        @(posedge core);
        check("core period", near($realtime - first, 100.0 / 9.0));
        @(posedge os);
        show("CLKOS lag", $realtime - t_op);
        check("CLKOS 90 degree lag", near($realtime - t_op, 2.5));
        @(posedge os3);
        lag_before = $realtime - t_op;
        check("CLKOS3 aligned", near(lag_before, 0.0) || near(lag_before, 10.0));
        phasestep = 1'b1; #20; phasestep = 1'b0; #40;
        @(posedge op); @(posedge os3);
        show("CLKOS3 lag after one step", $realtime - t_op);
        check("CLKOS3 stepped one eighth VCO later", near($realtime - t_op, 10.0 / 48.0));
        phasedir = 1'b1;
        phasestep = 1'b1; #20; phasestep = 1'b0; #40;
        phasestep = 1'b1; #20; phasestep = 1'b0; #40;
        @(posedge op); #5; @(posedge os3);
        check("CLKOS3 stepped back past zero", near($realtime - t_op, 10.0 - 10.0 / 48.0));
    endtask

    // ------------------------------------------------------------------------
    // DDR output into DDR input
    // ------------------------------------------------------------------------
    reg        d0 = 1'b0, d1 = 1'b0;
    wire       line_q, q0, q1;
    ODDRX1F u_oddr (.SCLK(op), .RST(1'b0), .D0(d0), .D1(d1), .Q(line_q));
    IDDRX1F u_iddr (.D(line_q), .SCLK(os), .RST(1'b0), .Q0(q0), .Q1(q1));

    task automatic check_ddr();
        logic [1:0] sent [$];
        int matched = 0;
        repeat (200) begin
            @(posedge op);
            d0 <= 1'($urandom);
            d1 <= 1'($urandom);
            sent.push_back({d0, d1});
            @(posedge os);
            #0.1;
            foreach (sent[i])
                if (sent[i] == {q0, q1}) begin
                    matched++;
                    break;
                end
        end
        check("DDR loopback carries bits", matched > 150);
    endtask

    // ------------------------------------------------------------------------
    // HyperRAM model driven by a simple host
    // ------------------------------------------------------------------------
    reg        hck = 1'b0, hcs_n = 1'b1;
    reg  [7:0] hdq_out = 8'd0;
    reg        hdq_oe = 1'b0, hrwds_out = 1'b0, hrwds_oe = 1'b0;
    wire [7:0] hdq;
    wire       hrwds;
    assign hdq   = hdq_oe   ? hdq_out   : 8'bz;
    assign hrwds = hrwds_oe ? hrwds_out : 1'bz;

    hyperram u_ram (.ck(hck), .ck_n(~hck), .cs_n(hcs_n), .rst_n(1'b1), .dq(hdq), .rwds(hrwds));

    // CK toggles every 5 ns; the host changes DQ 2.5 ns count_before each edge
    task automatic send_ca(input logic [47:0] ca, output bit doubled);
        hcs_n = 1'b0;
        hdq_oe = 1'b1;
        #2.5;
        doubled = hrwds;
        for (int i = 5; i >= 0; i--) begin
            hdq_out = ca[8*i +: 8];
            #2.5 hck = ~hck;
            #2.5;
        end
    endtask

    task automatic end_cycle();
        hdq_oe = 1'b0;
        hrwds_oe = 1'b0;
        #2.5;
        hcs_n = 1'b1;
        #20;
    endtask

    task automatic write_burst(input int address, input logic [7:0] bytes [16]);
        bit doubled;
        int wait_cycles;
        send_ca({1'b0, 1'b0, 1'b1, 29'(address >> 3), 13'd0, 3'(address)}, doubled);
        // data on the rising edge of cycle 2 + L or 2 + 2L, CA took 3 cycles
        wait_cycles = (doubled ? 14 : 8) - 3;
        repeat (2 * wait_cycles) begin
            #2.5 hck = ~hck;
            #2.5;
        end
        hrwds_oe = 1'b1;
        for (int i = 0; i < 16; i++) begin
            hdq_out = bytes[i];
            hrwds_out = 1'b0;
            #2.5 hck = ~hck;
            #2.5;
        end
        end_cycle();
    endtask

    logic [7:0] read_bytes [16];
    int         read_strobes;

    task automatic read_burst(input int address, output logic [7:0] bytes [16], output int strobes);
        bit doubled;
        read_strobes = 0;
        send_ca({1'b1, 1'b0, 1'b1, 29'(address >> 3), 13'd0, 3'(address)}, doubled);
        hdq_oe = 1'b0;
        fork
            begin
                repeat (2 * 24) begin
                    #2.5 hck = ~hck;
                    #2.5;
                end
            end
            begin
                forever begin
                    @(hrwds);
                    #1;
                    if (read_strobes < 16)
                        read_bytes[read_strobes] = hdq;
                    read_strobes++;
                end
            end
        join_any
        disable fork;
        bytes   = read_bytes;
        strobes = read_strobes;
        end_cycle();
    endtask

    task automatic check_hyperram();
        logic [7:0] data [16], back [16];
        int strobes, count_before;
        foreach (data[i]) data[i] = 8'($urandom);
        write_burst(64, data);
        read_burst(64, back, strobes);
        check("HyperRAM read returns written bytes", back == data);
        check("HyperRAM RWDS toggles with read data", strobes >= 16);

        count_before = u_ram.unknown_reads;
        read_burst(4096, back, strobes);
        check("HyperRAM counts reads of never-written words", u_ram.unknown_reads > count_before);

        count_before = u_ram.errors;
        hcs_n = 1'b0;
        #4100;
        hcs_n = 1'b1;
        #20;
        check("HyperRAM flags CS# low beyond tCSM", u_ram.errors == count_before + 1);
        u_ram.errors = count_before;

        u_ram.flip(128 + 3, 2);
        read_burst(64, back, strobes);
        check("HyperRAM flip hook changes one bit", (back[3] ^ data[3]) == 8'h04);
    endtask

    initial begin
        void'($value$plusargs("fault_check=%d", fault_check));
        check_pll();
        check_ddr();
        check_hyperram();
        $display("prims_tb: %0d errors, %0d input window violations", errors, ecp5_sim_pkg::violations);
        if (errors != 0)
            $fatal(1, "prims_tb: %0d errors", errors);
        $finish;
    end
endmodule
