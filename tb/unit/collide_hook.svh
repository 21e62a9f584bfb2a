// ============================================================================
// collide_hook.svh
// RAM error and read-collision hooks for the unit testbench
// ============================================================================

// Double-bit error in the filter word of column x and pixel group g. Only
// the filter stores pixel words. Its word for (x, g) sits in class
// (x mod 5) + 5 (g mod 2), block g div 16, address ((g div 2) mod 8, x div 5).
`ifdef UNIT_FILT
    int   inject_class = -1;
    int   inject_block = -1;
    int   inject_addr  = 0;
    int   injected     = 0;
    event inject_now;

    task automatic inject_double(input int x, input int group);
        inject_class = (x % 5) + 5 * (group % 2);
        inject_block = group / 16;
        inject_addr  = ((group / 2) % 8) * 64 + x / 5;
        -> inject_now;
        #0.001;
    endtask

    genvar word_class, word_block;
    generate
        for (word_class = 0; word_class < 10; word_class = word_class + 1) begin : g_inject_class
            for (word_block = 0; word_block < 5; word_block = word_block + 1) begin : g_inject_block
                bit hit = 0;
                always @(inject_now)
                    if (inject_class == word_class && inject_block == word_block) begin
                        dut.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr][2]  ^= 1'b1;
                        dut.g_class[word_class].g_block[word_block].u_ram.mem[inject_addr][17] ^= 1'b1;
                        injected++;
                    end

                // read of the address written in the same cycle
                always @(posedge clk)
                    hit <= (collide != 0) && dut.g_class[word_class].g_block[word_block].u_ram.we
                           && (dut.g_class[word_class].g_block[word_block].u_ram.waddr
                               == dut.g_class[word_class].g_block[word_block].u_ram.raddr);
                always @(negedge clk)
                    if (hit) begin
                        dut.g_class[word_class].g_block[word_block].u_ram.rdata = {$urandom, $urandom};
                        collisions++;
                    end
            end
        end
    endgenerate
`else
    task automatic inject_double(input int x, input int group);
        $fatal(1, "tok_tb: no double-bit error hook for this unit (x %0d, group %0d)", x, group);
    endtask
`endif

`ifdef UNIT_FLICK
    genvar block;
    generate
        for (block = 0; block < 3; block = block + 1) begin : g_collide
            bit hit = 0;
            always @(posedge clk)
                hit <= (collide != 0) && dut.g_ram[block].write && (dut.g_ram[block].write_at == dut.a_addr);
            always @(negedge clk)
                if (hit) begin
                    dut.g_ram[block].read_word = {$urandom, $urandom};
                    collisions++;
                end
        end
    endgenerate
`endif
