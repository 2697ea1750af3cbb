# ============================================================================
# top_timing.tcl : the test top timed on the block's Liberty model
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set views  $::env(HANDOFF_DIR)
set build  $::env(CHECK_BUILD)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set model  $views/sandpiper_vws_${mode}_$corner.lib

# Largest difference between the model and the block, in ps
set tolerance 2.0

set read_files {}
foreach lib_file $::env([dict get { ss SLOW_LIB_FILES ff FAST_LIB_FILES } $corner]) {
  if { [lsearch -exact $read_files $lib_file] < 0 } {
    read_liberty $lib_file
    lappend read_files $lib_file
  }
}
read_liberty -max $model
read_liberty -min [file rootname $model]_min.lib
read_db $build/handoff_top.odb

# Port timing of the block itself, from block_timing.tcl
source $build/block_${mode}_$corner.tcl

read_sdc [file dirname [info script]]/handoff_top.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# The block's output budgets count with the port load of its SDC, more than
# a hub register and its wire make. Each net from a block output takes the
# rest as wire load, so that the model meets the load the block was timed at.
set channel [open $views/sandpiper_vws_$mode.sdc]
regexp -line {^set_load (\S+) \[all_outputs\]$} [read $channel] -> port_load
close $channel
set hub_load [get_property [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] capacitance]
foreach pin [get_pins block/*] {
  if { [get_property $pin direction] == "output" } {
    set_load [expr { $port_load - $hub_load }] [get_nets -of_objects $pin]
  }
}

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Clock latency of the model
# ----------------------------------------------------------------------------

# Rising clock tree paths of each clock pin, from the Liberty text
set channel [open $model]
set pin {}
foreach line [split [read $channel] \n] {
  regexp {^\s*pin\("(.*)"\)} $line -> pin
  regexp {timing_sense : (\S+);} $line -> sense
  regexp {timing_type : (\S+);} $line -> type
  if { [regexp {cell_rise\(scalar\)} $line] } {
    set rising 1
  } elseif { [regexp {values\("([-0-9.]+)"\)} $line -> value] && [info exists rising] } {
    if { $sense == "positive_unate" && [regexp {^(min|max)_clock_tree_path$} $type -> side] } {
      set tree($pin,$side) $value
    }
    unset rising
  }
}
close $channel

# With the top's derates, the model's tree must span the block's own
# earliest and latest register
foreach clock [array names latency] {
  lassign $latency($clock) block_earliest block_latest
  if { ![info exists tree($clock,max)] } {
    fail "$clock: no clock tree path in the model"
    continue
  }
  set model_earliest [expr { 0.95 * $tree($clock,min) }]
  set model_latest   [expr { 1.05 * $tree($clock,max) }]
  puts [format "LATENCY %-8s model %6.1f to %6.1f ps, block %6.1f to %6.1f ps" \
    $clock $model_earliest $model_latest $block_earliest $block_latest]
  if { abs($model_latest - $block_latest) > $tolerance || abs($model_earliest - $block_earliest) > $tolerance } {
    fail "$clock: model latency differs from the block's"
  }
  set model_latency($clock) $model_latest
}

# ----------------------------------------------------------------------------
# Hub registers
# ----------------------------------------------------------------------------

# The hub is balanced to the block: each hub clock arrives at its registers
# when the block's clock reaches the reference register of the budgets
foreach side { core dev } {
  set clock $hub_clock($side)
  set clock_pin [get_pins block/$clock]
  lassign $reference($clock) reference_late reference_early
  set_clock_latency -max [expr { [get_property $clock_pin arrival_max_rise] + $reference_late }] \
    [get_clocks hub_${side}_clk]
  set_clock_latency -min [expr { [get_property $clock_pin arrival_min_rise] + $reference_early }] \
    [get_clocks hub_${side}_clk]
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Compared with the block's own timing at each port: for an input, the
# required time at the pin, for an output, the arrival there, each from the
# clock's edge at the block's clock pin. A positive difference is the model
# being the more optimistic. The budget slack is the block's own at the port
# with that difference added.
set worst {}
set compared 0
foreach pin [get_pins block/*] {
  if { [get_property $pin direction] ni { input output } || [get_nets -of_objects $pin] == "NULL" } {
    continue
  }
  regsub {^block/} [get_full_name $pin] {} port_name
  set hub_pins [lmap other [get_pins -of_objects [get_nets -of_objects $pin]] {
    expr { [string match *.bit_reg* [get_full_name $other]] ? $other : [continue] }
  }]
  set hub_cells [lsort -unique [lmap hub_pin $hub_pins { file dirname [get_full_name $hub_pin] }]]
  if { [llength $hub_cells] != 1 } {
    continue
  }
  foreach hub_pin [get_pins -of_objects [get_cells -of_objects [lindex $hub_pins 0]]] {
    if { [string match */CLK [get_full_name $hub_pin]] } {
      set hub_net [get_full_name [get_nets -of_objects $hub_pin]]
    }
  }
  set side [expr { $hub_net == "hub_core_clk" ? "core" : "dev" }]
  set clock_pin [get_pins block/$hub_clock($side)]
  set input [expr { [get_property $pin direction] == "input" }]
  regexp {^(test_scan|[a-z]+)_} $port_name -> group

  foreach delay { max min } {
    set check [expr { $delay == "max" ? "setup" : "hold" }]
    foreach edge { rise fall } {
      set slack [get_property $pin slack_${delay}_$edge]
      set timed [expr { abs($slack) < 1e6 }]
      set reference_timed [info exists port($port_name,$delay,$edge)]
      if { !$timed && !$reference_timed } {
        continue
      }
      if { $timed != $reference_timed } {
        fail "$port_name $check $edge: timed on [expr { $timed ? "the model only" : "the block only" }]"
        continue
      }
      lassign $port($port_name,$delay,$edge) block_time block_slack
      set arrival [get_property $pin arrival_${delay}_$edge]
      set clock_late [get_property $clock_pin arrival_max_rise]
      set clock_early [get_property $clock_pin arrival_min_rise]
      if { $input && $delay == "max" } {
        set difference [expr { $arrival + $slack - $clock_early - $block_time }]
      } elseif { $input } {
        set difference [expr { $block_time - ($arrival - $slack - $clock_late) }]
      } elseif { $delay == "max" } {
        set difference [expr { $block_time - ($arrival - $clock_late) }]
      } else {
        set difference [expr { $arrival - $clock_early - $block_time }]
      }
      set budget_slack [expr { $block_slack + $difference }]
      incr compared

      foreach { key value } [list top $slack budget $budget_slack block $block_slack] {
        if { ![dict exists $worst $group $check $key] || $value < [dict get $worst $group $check $key] } {
          dict set worst $group $check $key $value
        }
      }
      if { ![dict exists $worst $group difference] || abs($difference) > abs([dict get $worst $group difference]) } {
        dict set worst $group difference $difference
      }
      if { abs($difference) > $tolerance } {
        fail [format "%s %s %s: model differs from the block by %.1f ps" $port_name $check $edge $difference]
      }
      # A hub register right at the pin adds its own hold time and no delay,
      # which the budget leaves to the hub, so hold at the top is reported
      # and only the budget judges it
      if { $slack < 0 && $check == "setup" } {
        fail [format "%s %s %s: %.1f ps at the top" $port_name $check $edge $slack]
      }
      if { $budget_slack < 0 } {
        fail [format "%s %s %s: %.1f ps against the port budget" $port_name $check $edge $budget_slack]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-8s %-7s %-11s %9s %9s %9s %9s %9s %9s %8s" mode corner interface \
  top_setup top_hold budget_setup budget_hold block_setup block_hold difference]
dict for { group checks } $worst {
  set row [format "%-8s %-7s %-11s" $mode $corner $group]
  foreach key { top budget block } {
    foreach check { setup hold } {
      if { [dict exists $checks $check $key] } {
        append row [format " %9.1f" [dict get $checks $check $key]]
      } else {
        append row [format " %9s" -]
      }
    }
  }
  append row [format " %8.1f" [dict get $checks difference]]
  puts "ROW $row"
}
if { $compared == 0 } {
  fail "no interface path timed"
}
puts [format "HANDOFF-CHECK %s %s %s: %d checks compared, %d failures" $mode $corner \
  [expr { [llength $failures] == 0 ? "PASS" : "FAIL" }] $compared [llength $failures]]
