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

# Synchronous resets stay in the LUTs. A tile's eight flip-flops share one
# LSR net, so every logic signal used as a synchronous reset would hold a
# tile of its own and leave the placer's legaliser without room.
synth_ecp5 -top top -nowidelut -run :map_ffs
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x
synth_ecp5 -top top -nowidelut -run map_ffs: -json {OUT}/top.json
tee -o {OUT}/stat.txt stat
