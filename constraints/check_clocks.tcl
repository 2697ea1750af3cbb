# ============================================================================
# check_clocks.tcl : clocks that reach the registers in one mode
# ============================================================================

# Usage, from the project root, once for each of func, shift and capture:
#   MODE=func DESIGN=build/.../1_2_yosys.v openroad -no_init -exit constraints/check_clocks.tcl
#
# A wrong value on a controller select leaves a domain with no clock at all.
# The timer then takes its registers as idle and reports nothing, so this
# script counts the clocks at every register clock pin of the domains.

set mode   $::env(MODE)
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $design
    link_design sandpiper_vws
}

set ::clock_tree_built 0
source constraints/$mode.sdc

# ----------------------------------------------------------------------------
# Clocks at the registers
# ----------------------------------------------------------------------------

# Each register of a domain must see exactly one of these. The controllers'
# own flip-flops run on their input clocks and are left out.
set allowed [dict get {
    func    {core_clk dev_clk}
    shift   {scan_clk}
    capture {core_clk dev_clk}
} $mode]

set counts [dict create]
set failures 0
foreach pin [all_registers -clock_pins] {
    if {[string match *_occ/* [get_full_name [get_cells -of_objects $pin]]]} continue
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $allowed} {
        incr failures
    }
    dict incr counts [expr {[llength $clocks] ? [join $clocks +] : "none"}]
}

dict for {name count} $counts {
    puts [format "%-8s %-20s %6d" $mode $name $count]
}
puts "CLOCKS [expr {$failures ? "FAIL" : "PASS"}] $mode: $failures register clock pins without exactly one of $allowed"
if {$failures} {
    exit 1
}
