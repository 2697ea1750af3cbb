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
# The gates of the old cones, which the patch leaves without a load and
# sweeps, as flow/eco_patch.tcl lists them (build/eco/reports/7_1_patch.txt)
except = ["coalesce._3610_", "coalesce._3611_", "coalesce._3612_", "coalesce._3613_", "coalesce._3614_", "coalesce._3617_", "coalesce._3618_", "coalesce._3619_",
          "coalesce._3620_", "coalesce._3621_", "coalesce._3622_", "coalesce._3623_", "coalesce._3624_", "coalesce._3626_", "coalesce._3627_", "coalesce._3628_",
          "coalesce._3629_", "coalesce._3630_", "coalesce._3631_", "coalesce._3635_", "coalesce._3636_", "coalesce._3642_", "coalesce._3643_", "coalesce._3644_",
          "coalesce._3645_", "coalesce._3650_", "coalesce._3651_", "coalesce._3652_", "coalesce._3653_", "coalesce._3654_", "coalesce._3655_", "coalesce._3656_",
          "coalesce._3657_", "coalesce._3658_", "coalesce._3659_", "coalesce._3660_", "coalesce._3732_", "coalesce._3734_", "coalesce._3735_", "coalesce._3736_",
          "coalesce._3737_", "coalesce._3738_", "coalesce._3739_", "coalesce._3740_", "coalesce._3741_", "coalesce._3742_", "coalesce._3743_", "coalesce._3744_",
          "coalesce._3745_", "coalesce._3746_", "coalesce._3747_", "coalesce._3748_", "coalesce._3749_", "coalesce._3750_", "coalesce._3751_", "coalesce._3752_",
          "coalesce._3753_", "coalesce._3754_", "coalesce._3755_", "coalesce._3756_", "coalesce._3757_", "coalesce._3758_", "coalesce._3759_", "coalesce._3760_",
          "coalesce._3761_", "coalesce._3762_", "coalesce._3763_", "coalesce._3764_", "coalesce._3765_", "coalesce._3766_", "coalesce._3767_", "coalesce._3768_",
          "coalesce._3769_", "coalesce._3770_", "coalesce._3771_", "coalesce._3772_", "coalesce._3773_", "coalesce._3774_", "coalesce._3775_", "coalesce._3776_",
          "coalesce._3777_", "coalesce._3778_", "coalesce._3779_", "coalesce._3780_", "coalesce._3781_", "coalesce._3782_", "coalesce._3783_", "coalesce._3784_",
          "coalesce._3785_", "coalesce._3786_", "coalesce._3787_", "coalesce._3788_", "coalesce._3789_", "coalesce._3790_", "coalesce._3791_", "coalesce._3792_",
          "coalesce._3793_", "coalesce._3794_", "coalesce._3795_", "coalesce._3796_", "coalesce._3797_", "coalesce._3798_", "coalesce._3799_", "coalesce._3802_",
          "coalesce._3803_", "coalesce._3804_", "coalesce._3805_", "coalesce._3806_", "coalesce._3807_", "coalesce._3808_", "coalesce._3809_", "coalesce._3810_",
          "coalesce._3811_", "coalesce._3812_", "coalesce._3813_", "configuration._2711_", "configuration._2712_", "configuration._2713_", "configuration._2714_", "configuration._2715_",
          "configuration._2716_", "configuration._2717_", "configuration._2718_", "configuration._2719_", "configuration._2720_", "configuration._2721_", "configuration._2722_", "configuration._2723_",
          "configuration._2724_", "configuration._2725_", "configuration._2726_", "configuration._2727_", "configuration._2728_", "configuration._2729_", "configuration._2730_", "configuration._2731_",
          "configuration._2732_", "configuration._2733_", "configuration._2734_", "configuration._2735_", "configuration._2736_", "configuration._2738_", "configuration._2739_", "configuration._2740_",
          "configuration._2741_", "configuration._2742_", "configuration._2743_", "configuration._2744_", "configuration._2745_", "configuration._2746_", "configuration._2747_", "configuration._2748_",
          "configuration._2749_", "configuration._2750_", "configuration._2751_", "configuration._2752_", "configuration._2753_", "configuration._2754_", "configuration._2755_", "configuration._2756_",
          "configuration._2757_", "configuration._2758_", "configuration._2759_", "configuration._2760_", "configuration._2761_", "configuration._2762_", "configuration._2763_", "configuration._2764_",
          "configuration._2765_", "configuration._2766_", "configuration._2767_", "configuration._2768_", "configuration._2769_", "configuration._2770_", "configuration._2771_", "configuration._2773_",
          "configuration._2774_", "configuration._2775_", "configuration._2776_", "configuration._2777_", "configuration._2778_", "configuration._2779_", "configuration._2892_", "configuration._2893_",
          "configuration._2894_", "configuration._2895_", "configuration._2896_", "configuration._2903_", "configuration._2904_", "configuration._2905_", "configuration._2906_", "configuration._2907_",
          "inflight._06318_"]
reason = "version 1.1 is an ECO on version 1.0's final database; the gates listed under except drove only the changed registers' old next-state logic and are removed as dead, and fill may differ"
