# ============================================================================
# handoff_timing.tcl : slow-corner timing of one synthesized hand-off unit
# ============================================================================

set top       $::env(HANDOFF_TOP)
set libraries $::env(HANDOFF_LIBERTY)
set macros    $::env(HANDOFF_MACROS)
set lefs      $::env(HANDOFF_LEF)
set output    $::env(HANDOFF_OUTPUT)

foreach lef $lefs {
    read_lef $lef
}
foreach library [concat $libraries $macros] {
    read_liberty $library
}
read_verilog $output.v
link_design $top

# ----------------------------------------------------------------------------
# Clocks at the slow corner, no wires and no clock tree
# ----------------------------------------------------------------------------

set clock_ports {}
if {[llength [get_ports -quiet clock]] > 0} {
    create_clock -name core_clk -period 1250 [get_ports clock]
    set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
    lappend clock_ports clock
}
if {[llength [get_ports -quiet dev_clock]] > 0} {
    create_clock -name dev_clk -period 1000 [get_ports dev_clock]
    set_clock_uncertainty -setup 30 [get_clocks dev_clk]
    lappend clock_ports dev_clock
}

# The crossings are synchronized or held stable, so the two clocks are
# timed apart here; their data paths get their own limits in the constraints
if {[llength $clock_ports] == 2} {
    set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks dev_clk]
}

set_timing_derate -late 1.05
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set_timing_derate -late 1.10 $macro
}

# ----------------------------------------------------------------------------
# Boundary: internal neighbours register at zero delay, top-level ports at
# their budgets
# ----------------------------------------------------------------------------

proc port_clock {port} {
    if {[string match "completion_*" $port] || [string match "extent_*" $port]} {
        return dev_clk
    }
    if {[llength [get_clocks -quiet core_clk]] > 0} {
        return core_clk
    }
    return dev_clk
}

set budgets {
    reuse_request_valid  500  reuse_request_frame* 500
    reuse_request_ready  500  reuse_response_*     500
    completion_valid     450  completion_tag*      450
    completion_ready     500
    extent_tready        500  extent_tvalid        500
    extent_tdata*        500  extent_tlast         500
}

foreach object [delete_from_list [all_inputs] [get_ports $clock_ports]] {
    set port [get_full_name $object]
    set delay 0
    foreach {pattern budget} $budgets {
        if {[string match $pattern $port]} {
            set delay $budget
        }
    }
    set_input_delay $delay -clock [port_clock $port] [get_ports $port]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $port]
}
foreach object [all_outputs] {
    set port [get_full_name $object]
    set delay 0
    foreach {pattern budget} $budgets {
        if {[string match $pattern $port]} {
            set delay $budget
        }
    }
    set_output_delay $delay -clock [port_clock $port] [get_ports $port]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Fanout repair as the flow does before placement, then reports
# ----------------------------------------------------------------------------

source $::env(HANDOFF_RC)
set_max_fanout 16 [current_design]
repair_design -pre_placement -buffer_gain 4.0
repair_timing -setup -skip_pin_swap

# The resets come from the top's reset pipeline, which takes their fanout
set inputs [delete_from_list [all_inputs] [get_ports $clock_ports]]
set inputs [delete_from_list $inputs [get_ports -quiet {reset dev_reset core_reset_dev}]]
foreach clock {core_clk dev_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        continue
    }
    report_checks -path_delay max -from [all_registers -clock_pins -clock $clock] -to [all_registers -data_pins -clock $clock] \
        -format full -fields {net fanout} -digits 1 > $output.$clock.register.timing
}
report_checks -path_delay max -from $inputs -format full -fields {net fanout} -digits 1 > $output.input.timing
report_checks -path_delay max -to [all_outputs] -format full -fields {net fanout} -digits 1 > $output.output.timing
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 > $output.endpoints.timing
report_worst_slack -max
report_design_area
