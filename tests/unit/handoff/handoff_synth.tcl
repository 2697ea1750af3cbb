# ============================================================================
# handoff_synth.tcl : trial synthesis of one hand-off unit in ASAP7 cells
# ============================================================================

yosys -import

set top       $::env(HANDOFF_TOP)
set sources   $::env(HANDOFF_SOURCES)
set libraries $::env(HANDOFF_LIBERTY)
set macros    $::env(HANDOFF_MACROS)
set output    $::env(HANDOFF_OUTPUT)

foreach library [concat $libraries $macros] {
    read_liberty -lib $library
}

read_slang --top $top --unroll-limit=1000000 {*}$sources
hierarchy -check -top $top
synth -top $top -flatten
opt -purge
tee -o $output.generic.stat stat

# No scan, clock-gate or weak flip-flops before stitching
dfflibmap -liberty [lindex $libraries 0] -dont_use SDF* -dont_use ICG* -dont_use *DFFHQx4*
opt

set abc_options {}
foreach library [lrange $libraries 1 end] {
    lappend abc_options -liberty $library
}
abc {*}$abc_options -D $::env(HANDOFF_PERIOD) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge

set stat_options {}
foreach library [concat $libraries $macros] {
    lappend stat_options -liberty $library
}
tee -o $output.stat stat {*}$stat_options
write_verilog -noattr $output.v
