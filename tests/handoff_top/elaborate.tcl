# ============================================================================
# elaborate.tcl : flat netlist of the hand-off test top
# ============================================================================

yosys -import

# The block is a black box from its Liberty model, the hub flip-flops come
# from the kit's Liberty
read_liberty -lib $::env(CHECK_CELLS)
read_liberty -lib $::env(CHECK_MODEL)

set sources [file dirname [info script]]
read_verilog $sources/launch_register.v $sources/capture_register.v $sources/handoff_top.v
hierarchy -check -top handoff_top
flatten

# Every cell is kept. The hub registers' own net names are dropped, so that
# each net keeps the name of the block's port and no assign is written.
setattr -set keep 1 t:*
yosys rename -hide w:*.*
opt_clean -purge

write_verilog -noattr $::env(CHECK_BUILD)/handoff_top.v
