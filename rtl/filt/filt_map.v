// ============================================================================
// filt_map.v
// Pixel neighbourhood to bank class addresses
// ============================================================================

// The column and group of the pixel come divided by 5 and 3 from the stage
// before, with the frame edges. Class k = (column mod 5) + 5 * (group mod 2),
// block = group div 16 and address = {(group div 2) mod 8, column div 5}.
// Mask bit 3k + j marks entry j of the class-k word as an in-frame neighbour
// of the pixel.

module filt_map (
    input  wire        first_col,
    input  wire        last_col,
    input  wire        first_row,
    input  wire        last_row,
    input  wire [5:0]  col_div,
    input  wire [2:0]  col_mod,
    input  wire [6:0]  grp,
    input  wire [1:0]  row_mod,
    output reg  [9:0]  rd_en,
    output reg  [29:0] rd_blk,
    output reg  [89:0] rd_addr,
    output reg  [29:0] mask,
    output reg  [3:0]  own_class,
    output reg  [1:0]  own_entry,
    output reg  [2:0]  own_blk,
    output reg  [8:0]  own_addr
);
    // neighbour columns and rows, index 0 is the lower one
    reg [2:0] c_mod [0:2];
    reg [5:0] c_div [0:2];
    reg       c_in  [0:2];
    reg [6:0] r_grp [0:2];
    reg [1:0] r_ent [0:2];
    reg       r_in  [0:2];

    always @* begin
        c_mod[1] = col_mod;
        c_div[1] = col_div;
        c_in[1]  = 1'b1;
        c_mod[0] = (col_mod == 3'd0) ? 3'd4 : col_mod - 3'd1;
        c_div[0] = (col_mod == 3'd0) ? col_div - 6'd1 : col_div;
        c_in[0]  = !first_col;
        c_mod[2] = (col_mod == 3'd4) ? 3'd0 : col_mod + 3'd1;
        c_div[2] = (col_mod == 3'd4) ? col_div + 6'd1 : col_div;
        c_in[2]  = !last_col;

        r_grp[1] = grp;
        r_ent[1] = row_mod;
        r_in[1]  = 1'b1;
        r_grp[0] = (row_mod == 2'd0) ? grp - 7'd1 : grp;
        r_ent[0] = (row_mod == 2'd0) ? 2'd2 : row_mod - 2'd1;
        r_in[0]  = !first_row;
        r_grp[2] = (row_mod == 2'd2) ? grp + 7'd1 : grp;
        r_ent[2] = (row_mod == 2'd2) ? 2'd0 : row_mod + 2'd1;
        r_in[2]  = !last_row;
    end

    // The three column residues always differ, so at most one column serves
    // a class. The rows of one group parity all hold the same group, which
    // is the pixel's own or, on the other parity, the one across the group
    // edge. A class word is therefore a select of one column and one group,
    // with no priority among the nine neighbours.
    reg [1:0] row_hit;
    reg [6:0] row_grp [0:1];

    always @* begin : rows
        integer p;
        for (p = 0; p < 2; p = p + 1) begin
            row_hit[p] = grp[0] == p[0] || (row_mod == 2'd0 && r_in[0]) || (row_mod == 2'd2 && r_in[2]);
            row_grp[p] = (grp[0] == p[0]) ? grp : (row_mod == 2'd0) ? r_grp[0] : r_grp[2];
        end
    end

    always @* begin : classes
        integer k, dc, dr, e;
        reg       col_hit;
        reg [5:0] col_word;
        rd_en   = 10'd0;
        rd_blk  = 30'd0;
        rd_addr = 90'd0;
        mask    = 30'd0;
        for (k = 0; k < 10; k = k + 1) begin
            col_hit  = 1'b0;
            col_word = 6'd0;
            for (dc = 0; dc < 3; dc = dc + 1)
                if (c_in[dc] && {29'd0, c_mod[dc]} == k % 5) begin
                    col_hit  = 1'b1;
                    col_word = c_div[dc];
                end
            if (col_hit && row_hit[k / 5]) begin
                rd_en[k]          = 1'b1;
                rd_blk[3*k +: 3]  = row_grp[k / 5][6:4];
                rd_addr[9*k +: 9] = {row_grp[k / 5][3:1], col_word};
            end
            for (dc = 0; dc < 3; dc = dc + 1)
                for (dr = 0; dr < 3; dr = dr + 1)
                    if (c_in[dc] && r_in[dr] && {29'd0, c_mod[dc]} == k % 5 && r_grp[dr][0] == (k >= 5) &&
                        !(dc == 1 && dr == 1))
                        for (e = 0; e < 3; e = e + 1)
                            if ({30'd0, r_ent[dr]} == e)
                                mask[3*k + e] = 1'b1;
        end
    end

    always @* begin
        own_class = {1'b0, col_mod} + (grp[0] ? 4'd5 : 4'd0);
        own_entry = row_mod;
        own_blk   = grp[6:4];
        own_addr  = {grp[3:1], col_div};
    end
endmodule
