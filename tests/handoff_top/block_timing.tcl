# ============================================================================
# block_timing.tcl : port timing of the block from its hand-off views
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set views  $::env(HANDOFF_DIR)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
set read_files {}
foreach lib_file $::env([dict get { ss SLOW_LIB_FILES ff FAST_LIB_FILES } $corner]) {
  if { [lsearch -exact $read_files $lib_file] < 0 } {
    read_liberty $lib_file
    lappend read_files $lib_file
  }
}
read_verilog $views/sandpiper_vws.v
link_design sandpiper_vws

# The models come from the mode's SDC without driving cells, and so does
# this reference
set channel [open $views/sandpiper_vws_$mode.sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $::env(CHECK_BUILD)/block_${mode}_$corner.sdc
set channel [open $model_sdc w]
puts $channel $text
close $channel
tee -variable sdc_log [list read_sdc $model_sdc]
if { [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log] > 0 } {
  error "constraints of sandpiper_vws_$mode.sdc match nothing on the netlist"
}
read_spef $views/sandpiper_vws_$corner.spef

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set result [open $::env(CHECK_BUILD)/block_${mode}_$corner.tcl w]

# Earliest and latest rising arrival at the registers, from the rising edge
# at the port
tee -variable latency_log { report_clock_latency -digits 3 }
set section {}
foreach line [split $latency_log \n] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(\S+ -> \S+)$} $line -> section
  if { $section == "rise -> rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> earliest latest] } {
    puts $result [list set latency($clock) [list $earliest $latest]]
  }
}

# Arrival at each reference register of the port budgets, late and early
foreach variable { core_side dev_side } {
  set words [set ::$variable]
  set clock [lindex $words 1]
  set pin [lindex $words 3]
  puts $result [list set reference($clock) \
    [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# For an input, the required time at the port, and for an output, the
# arrival there, both from the clock's edge at its port
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set input [expr { [get_property $port direction] == "input" }]
  foreach delay { max min } {
    foreach edge { rise fall } {
      set arrival [get_property $pin arrival_${delay}_$edge]
      set slack [get_property $pin slack_${delay}_$edge]
      # A port held by case analysis reads an arrival and slack of exactly 0
      if { abs($slack) > 1e6 || ($slack == 0 && $arrival == 0) } {
        continue
      }
      if { abs($arrival) > 1e6 } {
        set ends [find_timing_paths -${edge}_through $port -path_delay $delay]
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
        if { !$input } {
          set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
      }
      if { !$input } {
        set time $arrival
      } elseif { $delay == "max" } {
        set time [expr { $arrival + $slack }]
      } else {
        set time [expr { $arrival - $slack }]
      }
      puts $result [list set port($name,$delay,$edge) [list $time $slack]]
    }
  }
}
close $result
