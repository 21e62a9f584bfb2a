// ============================================================================
// token.vh
// Core token kind codes and check bits
// ============================================================================

    // Every pair of kinds differs in at least two bits, and the marks (JOIN,
    // LOST and COMMIT) differ from every other kind in at least three, so a
    // code within one bit of a mark is that mark.
    localparam [5:0] KIND_EVENT  = 6'b000000;
    localparam [5:0] KIND_TIME   = 6'b000011;
    localparam [5:0] KIND_COMMIT = 6'b011100;
    localparam [5:0] KIND_LOST   = 6'b101101;
    localparam [5:0] KIND_JOIN   = 6'b110110;

    // check bits: time parity, address parity
    function [1:0] token_check(input [19:0] time_value, input [8:0] x, input [7:0] y, input pol);
        token_check = {^time_value, ^{x, y, pol}};
    endfunction

    // At most one bit differs. Written as compares because differ - 1 is
    // mapped to a carry chain, which sat on the filter's input path.
    function kind_is(input [5:0] kind, input [5:0] code);
        reg [5:0] differ;
        begin
            differ  = kind ^ code;
            kind_is = differ == 6'd0  || differ == 6'd1  || differ == 6'd2  || differ == 6'd4 ||
                      differ == 6'd8  || differ == 6'd16 || differ == 6'd32;
        end
    endfunction

    function kind_mark(input [5:0] kind);
        kind_mark = kind_is(kind, KIND_JOIN) || kind_is(kind, KIND_LOST) || kind_is(kind, KIND_COMMIT);
    endfunction

    function [5:0] token_kind(input [5:0] kind);
        token_kind = kind_is(kind, KIND_JOIN)   ? KIND_JOIN   :
                     kind_is(kind, KIND_LOST)   ? KIND_LOST   :
                     kind_is(kind, KIND_COMMIT) ? KIND_COMMIT : kind;
    endfunction

    // A mark carries time[19:2] again in its x, y and pol fields. When its
    // time fails the parity and the copy passes, the copy is taken, so only
    // an upset in time[1:0] can leave the mark up to 3 us off.
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] mark_copy(input [19:0] time_value);
        mark_copy = time_value[19:2];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [19:0] token_time(input [5:0] kind, input [1:0] check, input [19:0] time_value,
                               input [8:0] x, input [7:0] y, input pol);
        token_time = (kind_mark(kind) && ^time_value != check[1] && ^{x, y, pol} == check[0]) ?
                     {x, y, pol, time_value[1:0]} : time_value;
    endfunction

    // An event or TIME token must be whole. A mark is lost only when both
    // its time and its copy fail.
    function token_good(input [5:0] kind, input [1:0] check, input [19:0] time_value,
                        input [8:0] x, input [7:0] y, input pol);
        token_good = kind_mark(kind) ?
                     (^time_value == check[1] || ^{x, y, pol} == check[0]) :
                     (kind == KIND_EVENT || kind == KIND_TIME) &&
                     check == token_check(time_value, x, y, pol);
    endfunction
