# ============================================================================
# crossings.sdc : crossings between core_clk and dev_clk
# ============================================================================

# The two PLL clocks have no phase relation. Each path from one into the
# other is bounded at one dev_clk period, the shorter, without clock latency,
# and its hold check is dropped. Synthesis may merge a Gray bit with a binary
# bit, so the synchronizers are named by their first stage and the launching
# clock.
proc bound_crossing {from to} {
    set_max_delay -ignore_clock_latency 1000 -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# ----------------------------------------------------------------------------
# Extent FIFO
# ----------------------------------------------------------------------------

# Gray count of extents written, core to dev
bound_crossing [get_clocks core_clk] [get_pins extent_fifo/reader/written_sync/first_stage*/D]

# Gray count of extents handed off, dev to core
bound_crossing [get_clocks dev_clk] [get_pins extent_fifo/handed_sync/first_stage*/D]

# Dev side clean after a core reset, a level, dev to core
bound_crossing [get_clocks dev_clk] [get_pins extent_fifo/clean_sync/first_stage*/D]

# Sticky error flags, levels, dev to core
bound_crossing [get_clocks dev_clk] [get_pins extent_fifo/flag_sync/first_stage*/D]

# ----------------------------------------------------------------------------
# Completion FIFO
# ----------------------------------------------------------------------------

# Gray write pointer, dev to core
bound_crossing [get_clocks dev_clk] [get_pins completion_cdc/write_gray_sync/first_stage*/D]

# Gray read pointer, core to dev
bound_crossing [get_clocks core_clk] [get_pins completion_cdc/read_gray_sync/first_stage*/D]

# Entries, written on dev_clk and read on core_clk at least
# two core_clk edges after the write pointer shows them
bound_crossing [get_cells completion_cdc/entry_tag*] [get_pins completion_cdc/clear_tag*/D]
