# ============================================================================
# synth_memories.tcl : arrays mapped to flip-flops before synthesis
# ============================================================================

# Map every array here, ahead of the memory passes of synthesis. Those passes
# widen the words of arrays that are read whole (in-flight frames, free-list
# group summaries) and copy read addresses into unnamed registers, so the
# flip-flops would lose the names and indices of their RTL elements.
memory_collect
memory_map
opt_clean
