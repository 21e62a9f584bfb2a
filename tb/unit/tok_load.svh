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
