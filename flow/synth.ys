# ============================================================================
# synth.ys
# Synthesis of the whole image for the LFE5U-85F
# ============================================================================

read_verilog -defer -I rtl/common {SOURCES}
hierarchy -top top

# Triplicated copies and their reset synchronizers have identical inputs
# wherever their resets share a source, so every flip-flop with an
# asynchronous reset is kept from merging.
proc
setattr -set keep 1 t:$adff

# hierarchical netlist for the unit boundary check
opt_clean
write_json {OUT}/hier.json

synth_ecp5 -top top -nowidelut -json {OUT}/top.json
tee -o {OUT}/stat.txt stat
