# ============================================================================
# front_synth.tcl : trial synthesis of one front-end unit
# ============================================================================

yosys -import

set top       $::env(FRONT_TOP)
set sources   $::env(FRONT_SOURCES)
set libraries $::env(FRONT_LIBERTY)
set macros    $::env(FRONT_MACROS)
set output    $::env(FRONT_OUTPUT)

foreach library [concat $libraries $macros] {
    read_liberty -lib $library
}

read_slang --top $top {*}$sources
hierarchy -check -top $top
synth -top $top -flatten
opt -purge

# Cell choice as in the flow: no scan or weak cells before stitching
dfflibmap -liberty [lindex $libraries 0] -dont_use SDF* -dont_use ICG* -dont_use *DFFHQx4*
opt

set abc_options {}
foreach library [lrange $libraries 1 end] {
    lappend abc_options -liberty $library
}
# Mapping with buffering and sizing, so that fanout shows in the timing
abc {*}$abc_options -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -script $::env(FRONT_ABC_SCRIPT)
opt_clean -purge

set stat_options {}
foreach library [concat $libraries $macros] {
    lappend stat_options -liberty $library
}
tee -o $output.stat stat {*}$stat_options
write_verilog -noattr $output.v
