// ============================================================================
// upset_top.sv
// Upset injection around the top-level testbench
// ============================================================================

// Every upset lands half a clock before an edge of its own domain, through a
// non-blocking write on the hierarchical name of the flip-flop or RAM word
// (upset_sites.svh, generated from the elaborated image). A blocking write
// would meet the design's own non-blocking ones, which Verilator refuses. A tmr_reg copy is
// checked to differ from the other two after the flip and to agree with them
// after the next edge. A FIFO upset waits for the next word written, so the
// word it hits is always read later. An upset of an unprotected token-path
// register waits, up to PIPE_WAIT core cycles, until its stage holds a token,
// and so does every second upset of a boundary flag until the flag is set.
// A counter RAM word is sampled before and after its flip, REPAIR_NS later
// and at the end, with the whole RAM at the end. On a bad run a counter RAM
// upset flips the bit below as well.
// The plan and the outcome files sit in the case folder; times count from
// the case origin.

`timescale 1ns / 1ps

// The injection loop waits until a time computed at run time, and the
// generated site variables start at -1 before the loop writes them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module upset_top;
    top_tb tb ();

    // ------------------------------------------------------------------------
    // Plan and outcomes
    // ------------------------------------------------------------------------
    typedef struct {
        int      number;
        realtime at;
        int      site;
        int      copy;
        int      index;
        int      word;
        int      domain;
        string   kind;
    } upset_t;

    upset_t  plan [$];
    string   outcome [];
    int      ram_state [];
    int      ram_word [];
    realtime ram_at [];
    realtime done_at [];
    bit      double_flip = 1'b0;

    localparam int      PIPE_WAIT = 200000;
    localparam realtime REPAIR_NS = 20000.0;

    // ram_state: 0 armed, 1 read, 2 overwritten, 3 not watched
    function automatic void ram_placed(input int upset, input int word);
        if (upset >= 0) begin
            ram_word[upset] = word;
            ram_at[upset]   = $realtime - tb.origin;
        end
    endfunction

    function automatic void ram_seen(input int upset, input int how);
        if (upset >= 0 && ram_state[upset] == 0)
            ram_state[upset] = how;
    endfunction

    `include "upset_sites.svh"

    // <label> <upset> <ns from origin> <link cycle> <word> <codeword>
    string samples [$];

    function automatic void sample(input string label, input int upset, input int site, input int word);
        samples.push_back($sformatf("%s %0d %0.1f %0d %0d %h", label, upset, $realtime - tb.origin,
                                    tb.dl_cycles, word, peek_word(site, word)));
    endfunction

    task automatic repair_sample(input int upset);
        #(REPAIR_NS);
        sample("deadline", upset, plan[upset].site, plan[upset].word);
    endtask

    task automatic load_plan(input string path);
        int    fd, count;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0)
            $fatal(1, "upset_top: cannot open %s", path);
        while ($fgets(line, fd) > 0) begin
            upset_t u;
            real    at;
            string  first;
            first = "";
            if ($sscanf(line, "%s", first) != 1 || first == "" || first[0] == "#")
                continue;
            count = $sscanf(line, "%d %f %d %d %d %d %d %s", u.number, at, u.site, u.copy, u.index,
                            u.word, u.domain, u.kind);
            if (count != 8 || u.site < 0 || u.site >= SITES || u.number != plan.size())
                $fatal(1, "upset_top: cannot parse %s: %s", path, line);
            u.at = at;
            plan.push_back(u);
        end
        $fclose(fd);
        outcome   = new[plan.size()];
        ram_state = new[plan.size()];
        ram_word  = new[plan.size()];
        ram_at    = new[plan.size()];
        done_at   = new[plan.size()];
        foreach (outcome[n]) begin
            outcome[n]  = "not-reached";
            ram_word[n] = -1;
            ram_at[n]   = -1.0;
        end
    endtask

    // One request to the site processes; they answer within the same
    // nanosecond, well before the next clock edge.
    task automatic request(input int what, input int site, input int copy, input int index,
                           input int word, input int upset);
        site_request  = site;
        copy_request  = copy;
        index_request = index;
        word_request  = word;
        upset_request = upset;
        case (what)
            0:       -> flip_request;
            1:       -> agree_request;
            2:       -> busy_request;
            3:       -> arm_request;
            default: -> ready_request;
        endcase
        #0.01;
    endtask

    function automatic bit register_kind(input string kind);
        return kind == "tmr" || kind == "sync" || kind == "rstsync";
    endfunction

    // ------------------------------------------------------------------------
    // Injection
    // ------------------------------------------------------------------------
    initial begin
        string path;
        if (!$value$plusargs("upset_plan=%s", path))
            $fatal(1, "upset_top: +upset_plan=<file> missing");
        void'($value$plusargs("upset_double=%d", double_flip));
        load_plan(path);
        wait (tb.origin > 0.0);
        foreach (plan[n]) begin
            realtime at;
            bit      applied;
            at = tb.origin + plan[n].at;
            if (at > $realtime)
                #(at - $realtime);
            clock_edge(plan[n].domain, 1'b0);
            done_at[n] = $realtime - tb.origin;
            if (plan[n].kind == "pipe") begin
                int waited;
                waited = 0;
                request(4, plan[n].site, 0, 0, 0, n);
                while (!site_answer && waited < PIPE_WAIT) begin
                    clock_edge(plan[n].domain, 1'b0);
                    request(4, plan[n].site, 0, 0, 0, n);
                    waited++;
                end
                done_at[n]  = $realtime - tb.origin;
                ram_word[n] = site_time;
                outcome[n]  = site_answer ? "flipped-valid" : "flipped-idle";
                request(0, plan[n].site, 0, plan[n].index, 0, n);
                continue;
            end
            if (!register_kind(plan[n].kind)) begin
                outcome[n] = "ram";
                request(3, plan[n].site, 0, plan[n].index, plan[n].word, n);
                if (!site_answer)
                    ram_state[n] = 3;
                if (plan[n].kind == "host_count")
                    sample("before", n, plan[n].site, plan[n].word);
                if (plan[n].kind != "fifo") begin
                    request(0, plan[n].site, 0, plan[n].index, plan[n].word, n);
                    ram_placed(n, plan[n].word);
                end
                if (double_flip && plan[n].kind == "host_count")
                    request(0, plan[n].site, 0, plan[n].index ? plan[n].index - 1 : 1, plan[n].word, n);
                if (plan[n].kind == "host_count") begin
                    sample("after", n, plan[n].site, plan[n].word);
                    fork
                        automatic int upset = n;
                        repair_sample(upset);
                    join_none
                end
                continue;
            end
            // a flag upset with word 1 waits until its flag is set
            if (plan[n].kind == "tmr" && plan[n].word == 1) begin
                int waited;
                waited = 0;
                request(4, plan[n].site, 0, plan[n].index, 0, n);
                while (!site_answer && waited < PIPE_WAIT) begin
                    clock_edge(plan[n].domain, 1'b0);
                    request(4, plan[n].site, 0, plan[n].index, 0, n);
                    waited++;
                end
                done_at[n] = $realtime - tb.origin;
            end

            request(2, plan[n].site, 0, 0, 0, n);
            if (site_answer) begin
                outcome[n] = "in-reset";
                continue;
            end

            // two copies of one register on a bad run
            request(0, plan[n].site, plan[n].copy, plan[n].index, plan[n].word, n);
            if (double_flip)
                request(0, plan[n].site, (plan[n].copy + 1) % 3, plan[n].index, plan[n].word, n);
            request(1, plan[n].site, 0, 0, 0, n);
            applied = plan[n].kind != "tmr" || !site_answer;
            clock_edge(plan[n].domain, 1'b1);
            #0.1;
            request(1, plan[n].site, 0, 0, 0, n);
            if (!applied)
                outcome[n] = "not-applied";
            else if (plan[n].kind == "tmr" && !site_answer)
                outcome[n] = "not-repaired";
            else
                outcome[n] = (plan[n].kind == "tmr") ? "repaired" : "flipped";
        end
    end

    // ------------------------------------------------------------------------
    // Outcome file
    // ------------------------------------------------------------------------
    // <upset> <ns from origin> <kind> <site> <copy> <bit> <word> <outcome>,
    // where a RAM outcome is read, overwritten, unread or unwatched, and the
    // word of a token-path upset is the head's sensor time at the flip
    final begin
        int    fd;
        string text;
        bit    dumped [int];
        fd = $fopen({tb.folder, "/upsets.txt"}, "w");
        foreach (plan[n]) begin
            text = outcome[n];
            if (text == "ram")
                case (ram_state[n])
                    0:       text = (ram_word[n] < 0) ? "no-write" : "unread";
                    1:       text = "read";
                    2:       text = "overwritten";
                    default: text = "unwatched";
                endcase
            $fwrite(fd, "%0d %0.1f %s %0d %0d %0d %0d %s\n", n, done_at[n], plan[n].kind, plan[n].site,
                    plan[n].copy, plan[n].index, ram_word[n] >= 0 ? ram_word[n] : plan[n].word, text);
        end
        $fclose(fd);

        // counter RAM samples, and every word of each counter RAM hit
        foreach (plan[n])
            if (plan[n].kind == "host_count" && outcome[n] == "ram") begin
                sample("end", n, plan[n].site, plan[n].word);
                if (!dumped.exists(plan[n].site)) begin
                    dumped[plan[n].site] = 1'b1;
                    for (int word = 0; word < peek_words(plan[n].site); word++)
                        sample("ram", -1, plan[n].site, word);
                end
            end
        fd = $fopen({tb.folder, "/ram_words.txt"}, "w");
        foreach (samples[k])
            $fwrite(fd, "%s\n", samples[k]);
        $fclose(fd);
    end
endmodule
