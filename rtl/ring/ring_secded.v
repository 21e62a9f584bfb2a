// ============================================================================
// ring_secded.v
// SEC-DED decoder split in two register stages
// ============================================================================

// The same code as secded_dec, cut after the syndrome so that each half fits
// one hram cycle. The check part goes before a register, the fix part after.

module ring_syndrome #(
    parameter K = 64,
    parameter R = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8
) (
    input  wire [K+R:0]     word,
    output wire [R-1:0]     syndrome,
    output wire             parity
);
    `include "secded_masks.vh"

    genvar j;
    generate
        for (j = 0; j < R; j = j + 1) begin : g_syndrome
            localparam [255:0] MASK = secded_mask(K, j);
            assign syndrome[j] = word[K + j] ^ ^(word[K-1:0] & MASK[K-1:0]);
        end
    endgenerate

    assign parity = ^word;
endmodule

module ring_correct #(
    parameter K = 64,
    parameter R = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8
) (
    input  wire [K-1:0]     raw,
    input  wire [R-1:0]     syndrome,
    input  wire             parity,
    output wire [K-1:0]     data,
    output wire             corrected,
    output wire             uncorrectable
);
    `include "secded_masks.vh"

    wire [K-1:0] flip;
    genvar i;
    generate
        for (i = 0; i < K; i = i + 1) begin : g_flip
            localparam integer POSITION = secded_position(i);
            assign flip[i] = parity && (syndrome == POSITION[R-1:0]);
        end
    endgenerate

    // Check bits sit at the powers of two and data bits at every other
    // position in order, so each syndrome up to K + R names one bit. The
    // bound stands for the decode of all the positions, which is slow.
    wire syndrome_valid = (syndrome <= K + R);

    assign data          = raw ^ flip;
    assign corrected     = parity && syndrome_valid;
    assign uncorrectable = (!parity && syndrome != 0) || (parity && !syndrome_valid);
endmodule
