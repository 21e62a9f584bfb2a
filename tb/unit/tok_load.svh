// ============================================================================
// tok_load.svh
// Token file reading shared by the unit testbenches
// ============================================================================

    function automatic string strip(input string line);
        for (int i = 0; i < line.len(); i++)
            if (line[i] == "#" || line[i] == "\n" || line[i] == "\r")
                return line.substr(0, i - 1);
        return line;
    endfunction

    function automatic bit blank(input string line);
        for (int i = 0; i < line.len(); i++)
            if (line[i] != " " && line[i] != "\t")
                return 0;
        return 1;
    endfunction

    function automatic int words(input string line);
        int count = 0;
        bit gap = 1;
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == " " || line[i] == "\t")
                gap = 1;
            else if (gap) begin
                count++;
                gap = 0;
            end
        end
        return count;
    endfunction

    typedef struct {
        logic [1:0]  kind;
        logic [19:0] time_us;
        logic [8:0]  x;
        logic [7:0]  y;
        logic        pol;
        logic        commit;
        logic [3:0]  fresh;
    } token_t;

    token_t tokens [$];

    // ------------------------------------------------------------------------
    // Kind codes and check bits of the core token ports
    // ------------------------------------------------------------------------
`include "token.vh"

    // a token as it crosses a unit port: {kind, time, x, y, pol, check}
    function automatic logic [45:0] port_word(input token_t t);
        logic [5:0]  code;
        logic [17:0] place;
        case (t.kind)
            2'd0:    code = KIND_EVENT;
            2'd1:    code = t.commit ? KIND_COMMIT : KIND_TIME;
            2'd2:    code = KIND_LOST;
            default: code = KIND_JOIN;
        endcase
        place = kind_mark(code) ? t.time_us[19:2] : {t.x, t.y, t.pol};
        return {code, t.time_us, place, token_check(t.time_us, place[17:9], place[8:1], place[0])};
    endfunction

    // Bit flipped for the nth inserted fault. A mark must survive its flip,
    // except in time[1:0] (word bits 21:20), which its copy does not hold.
    function automatic int fault_bit(input int n, input bit mark);
        int b;
        b = mark ? (7 * n) % 44 : (7 * n) % 46;
        return (mark && b >= 20) ? b + 2 : b;
    endfunction

    // file kind of a port code, 9 for a code that is no kind
    function automatic int file_kind(input logic [5:0] code);
        case (code)
            KIND_EVENT:              return 0;
            KIND_TIME, KIND_COMMIT:  return 1;
            KIND_LOST:               return 2;
            KIND_JOIN:               return 3;
            default:                 return 9;
        endcase
    endfunction

    task automatic load_tokens(input string path);
        int    fd, n;
        string line;
        int    f [7];
        token_t t;
        fd = $fopen(path, "r");
        if (fd == 0) $fatal(1, "cannot open %s", path);
        while ($fgets(line, fd) > 0) begin
            line = strip(line);
            if (blank(line)) continue;
            f[6] = 0;
            if (words(line) == 7)
                n = $sscanf(line, "%d %d %d %d %d %d %d", f[0], f[1], f[2], f[3], f[4], f[5], f[6]) - 1;
            else
                n = $sscanf(line, "%d %d %d %d %d %d", f[0], f[1], f[2], f[3], f[4], f[5]);
            if (n != 6 || f[0] < 0 || f[0] > 3) $fatal(1, "bad line in %s: %s", path, line);
            t.kind    = 2'(f[0]);
            t.time_us = 20'(f[1]);
            t.x       = 9'(f[2]);
            t.y       = 8'(f[3]);
            t.pol     = f[4][0];
            t.commit  = f[5][0];
            t.fresh   = 4'(f[6]);
            tokens.push_back(t);
        end
        $fclose(fd);
    endtask
