# ============================================================================
# synth.ys
# Synthesis of the whole image for the LFE5U-85F
# ============================================================================

read_verilog -defer -I rtl/common {SOURCES}
hierarchy -top top
synth_ecp5 -top top -nowidelut -json {OUT}/top.json
tee -o {OUT}/stat.txt stat
