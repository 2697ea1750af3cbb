# ============================================================================
# sandpiper_vws.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/sandpiper_vws.limits.toml", "signoff/sandpiper_vws.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/orfs/results/asap7/sandpiper_vws/base/1_2_yosys.v"
odb   = "build/flow/db/6_final.odb"
gds   = "build/flow/db/6_final.gds"

# ----------------------------------------------------------------------------
# Reference cases
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "vws_case_tb"
files    = ["tb/vws_case_tb.sv"]
plusargs = ["+cases=sequential_granules,equal_address +seed=1",
            "+cases=random_bins,store_limit +seed=2 +gaps=20 +backpressure=20",
            "+cases=configuration_v1_1,malformed_beats,error_inject,watermark_hold,stalled_victim_v1_1,full_bin +seed=3 +gaps=10 +backpressure=40",
            "+cases=extent_boundary,sequential_granules +seed=4 +gaps=20 +backpressure=30"]

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the views just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/sandpiper_vws.lef"
built     = "build/handoff/sandpiper_vws.lef"

[[rebuilt]]
committed = "handoff/sandpiper_vws_*.lib"
built     = "build/handoff/sandpiper_vws_*.lib"
