// ============================================================================
// secded.v
// Extended Hamming SEC-DED encoder and decoder
// ============================================================================

// Codeword layout is {overall parity, hamming[R-1:0], data[K-1:0]}. Data bit i
// sits at the i-th Hamming position that is not a power of two.

module secded_enc #(
    parameter K = 64,
    parameter R = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8
) (
    input  wire [K-1:0]     data,
    output wire [K+R:0]     word
);
    `include "secded_masks.vh"

    wire [R-1:0] hamming;
    genvar j;
    generate
        for (j = 0; j < R; j = j + 1) begin : g_check
            localparam [255:0] MASK = secded_mask(K, j);
            assign hamming[j] = ^(data & MASK[K-1:0]);
        end
    endgenerate

    // The overall parity is taken from the data alone, each bit counted once
    // for itself and once per check bit that covers it. The same parity over
    // the check bits as well is twice as deep, and sat on the write path of
    // every FIFO.
    function [255:0] overall_mask;
        input integer k;
        integer i;
        begin
            overall_mask = 0;
            for (i = 0; i < k; i = i + 1)
                overall_mask[i] = ~^secded_position(i);
        end
    endfunction

    localparam [255:0] OVERALL = overall_mask(K);

    assign word = {^(data & OVERALL[K-1:0]), hamming, data};
endmodule

// Syndrome half of the decoder, for a register stage before the fix
module secded_syndrome #(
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

// Fix half of the decoder
module secded_correct #(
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

    // flip mask
    wire [K-1:0] flip;
    genvar i;
    generate
        for (i = 0; i < K; i = i + 1) begin : g_flip
            localparam integer POSITION = secded_position(i);
            assign flip[i] = parity && (syndrome == POSITION[R-1:0]);
        end
    endgenerate

    wire syndrome_valid = (syndrome == 0) || (|flip) || secded_is_power({{(16-R){1'b0}}, syndrome});

    assign data          = raw ^ flip;
    assign corrected     = parity && syndrome_valid;
    assign uncorrectable = (!parity && syndrome != 0) || (parity && !syndrome_valid);
endmodule

module secded_dec #(
    parameter K = 64,
    parameter R = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8
) (
    input  wire [K+R:0]     word,
    output wire [K-1:0]     data,
    output wire             corrected,
    output wire             uncorrectable
);
    wire [R-1:0] syndrome;
    wire         parity;
    secded_syndrome #(.K(K), .R(R)) u_syndrome (.word(word), .syndrome(syndrome), .parity(parity));
    secded_correct  #(.K(K), .R(R)) u_correct  (.raw(word[K-1:0]), .syndrome(syndrome), .parity(parity),
                                                .data(data), .corrected(corrected), .uncorrectable(uncorrectable));
endmodule
