// ============================================================================
// secded_tb.sv
// SEC-DED encoder and decoder checks at the widths used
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

module secded_width #(
    parameter K = 29
) (
    output int failures,
    output int checks
);
    localparam R = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8;
    localparam N = K + R + 1;

    logic [K-1:0] data;
    logic [N-1:0] word, damaged;
    logic [K-1:0] decoded;
    logic         corrected, uncorrectable;

    secded_enc #(.K(K)) u_enc (.data(data), .word(word));
    secded_dec #(.K(K)) u_dec (.word(damaged), .data(decoded), .corrected(corrected),
                              .uncorrectable(uncorrectable));

    // +fault_check=1 inverts one expectation, to show the check can fail
    int fault_check = 0;
    initial void'($value$plusargs("fault_check=%d", fault_check));

    task automatic check(input string what, input bit ok);
        if (fault_check != 0 && checks == 5)
            ok = !ok;
        checks++;
        if (!ok) begin
            failures++;
            if (failures < 10)
                $display("secded K=%0d: %s failed, data %h", K, what, data);
        end
    endtask

    initial begin
        failures = 0;
        checks   = 0;
        #1;
        for (int trial = 0; trial < 200; trial++) begin
            data = (trial == 0) ? '0 : (trial == 1) ? '1 : {$urandom, $urandom, $urandom};
            #1;
            damaged = word;
            #1;
            check("clean word", decoded == data && !corrected && !uncorrectable);

            // every single flip is corrected
            for (int i = 0; i < N; i++) begin
                damaged = word ^ (N'(1) << i);
                #1;
                check("single flip", decoded == data && corrected && !uncorrectable);
            end

            // double flips are flagged, never corrected
            for (int pair = 0; pair < 40; pair++) begin
                int i, j;
                i = $urandom % N;
                j = (i + 1 + $urandom % (N - 1)) % N;
                damaged = word ^ (N'(1) << i) ^ (N'(1) << j);
                #1;
                check("double flip", uncorrectable && !corrected);
            end
        end
    end
endmodule

module secded_tb;
    int f29, c29, f61, c61, f64, c64, f27, c27;

    secded_width #(.K(27)) u_27 (.failures(f27), .checks(c27));
    secded_width #(.K(29)) u_29 (.failures(f29), .checks(c29));
    secded_width #(.K(61)) u_61 (.failures(f61), .checks(c61));
    secded_width #(.K(64)) u_64 (.failures(f64), .checks(c64));

    initial begin
        #100000;
        $display("secded_tb: %0d checks, %0d failures", c27 + c29 + c61 + c64, f27 + f29 + f61 + f64);
        if (f27 + f29 + f61 + f64 != 0)
            $fatal(1, "secded_tb: failures");
        if (c27 == 0 || c29 == 0 || c61 == 0 || c64 == 0)
            $fatal(1, "secded_tb: a width ran no check");
        $finish;
    end
endmodule
