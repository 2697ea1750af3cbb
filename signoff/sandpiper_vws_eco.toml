# ============================================================================
# sandpiper_vws_eco.toml : sign-off of version 1.1, an ECO on 1.0
# ============================================================================

include = ["signoff/sandpiper_vws.limits.toml", "signoff/sandpiper_vws.common.toml"]
name    = "sandpiper_vws"
design  = "eco/extent_boundary/design.json"

[files]
synth = "build/eco/sandpiper_vws_synth.v"
odb   = "build/eco/db/6_final.odb"
gds   = "build/eco/db/6_final.gds"

# ----------------------------------------------------------------------------
# Reference cases
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "vws_case_tb"
files    = ["build/eco/src/tb/vws_case_tb.sv"]
plusargs = ["+cases=sequential_granules,equal_address +seed=1",
            "+cases=random_bins,store_limit +seed=2 +gaps=20 +backpressure=20",
            "+cases=configuration_v1_1,malformed_beats,error_inject,watermark_hold,stalled_victim_v1_1,full_bin +seed=3 +gaps=10 +backpressure=40",
            "+cases=extent_boundary,sequential_granules +seed=4 +gaps=20 +backpressure=30"]

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the views just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/sandpiper_vws.lef"
built     = "build/eco/handoff/sandpiper_vws.lef"

[[rebuilt]]
committed = "handoff/sandpiper_vws_*.lib"
built     = "build/eco/handoff/sandpiper_vws_*.lib"

# ----------------------------------------------------------------------------
# Version 1.0's final database, which the ECO starts from
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/db/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "version 1.1 is an ECO on version 1.0's final database; only the copied cones, the new registers and fill may differ"
