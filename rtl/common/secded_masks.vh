// ============================================================================
// secded_masks.vh
// Constant functions shared by the SEC-DED encoder and decoder
// ============================================================================

function integer secded_r;
    input integer k;
    integer r;
    begin
        r = 1;
        while ((1 << r) < k + r + 1)
            r = r + 1;
        secded_r = r;
    end
endfunction

function integer secded_position;
    input integer index;
    integer position, count;
    begin
        position = 3;
        count    = 0;
        while (count < index || ((position & (position - 1)) == 0)) begin
            if ((position & (position - 1)) != 0)
                count = count + 1;
            position = position + 1;
        end
        secded_position = position;
    end
endfunction

function [255:0] secded_mask;
    input integer k;
    input integer bit_index;
    integer i;
    begin
        secded_mask = 0;
        for (i = 0; i < k; i = i + 1)
            if (((secded_position(i) >> bit_index) & 1) != 0)
                secded_mask[i] = 1'b1;
    end
endfunction

function secded_is_power;
    input [15:0] value;
    begin
        secded_is_power = (value != 0) && ((value & (value - 1)) == 0);
    end
endfunction
