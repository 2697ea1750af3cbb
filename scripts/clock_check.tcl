# ============================================================================
# clock_check.tcl : insertion, skew and stage budgets per mode and corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl

set mode $::env(CLOCK_MODE)

# Limits of the specification, in ps, and its share of SLVT cells in percent
set insertion_limit  350.0
set skew_limit        80.0
set controller_limit  90.0
set trunk_limit      100.0
set tree_limit       160.0
set slvt_limit        32.0

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through an ICG whose test enable is held at 1, which
# would leave every gated register out of shift mode. The gate's clock arc
# doesn't depend on that pin, so it is left free here.
if { $mode == "shift" } {
  unset_case_analysis [get_ports test_scan_enable]
}

if { $::env(CLOCK_SPEF) != {} } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  puts "NOTE parasitics from $::env(CLOCK_SPEF)"
} else {
  set_clock_wiring
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree of each domain
# ----------------------------------------------------------------------------

# Sinks below a root net, controller registers excluded
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_sink $inst] } {
      if { [regexp {^[rw]?clk$|^CLK$} [[$iterm getMTerm] getName]] } {
        lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# The trunk runs from the controller output through single-load buffers to
# the first net that branches
proc trunk_end { net } {
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  error "net [$net getName] has no driver"
}

# Latest rising arrival of a clock at a pin, from the clock's edge at its port
proc pin_arrival { pin_name clock_name corner } {
  set pin [get_pins $pin_name]
  set latest {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock] \
        || $path_corner != $corner || $path_clock != $clock_name } {
        continue
      }
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock_name] time rise] }]]
      if { $latest == {} || $time > $latest } {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set failed 0
foreach { domain root_name pll_clock } { core core_clock core_clk dev dev_clock dev_clk } {
  set clock_name [expr { $mode == "shift" ? "scan_clk" : $pll_clock }]
  set root_net [$block findNet $root_name]
  if { $root_net == "NULL" } {
    error "no clock root net $root_name"
  }
  set sinks [tree_sinks $root_net]
  set controller_pin [driver_pin [[[$block findInst ${root_name}_driver] findITerm A] getNet]]
  set trunk_pin [driver_pin [trunk_end $root_net]]
  foreach corner { slow fast } {
    set times {}
    set missing 0
    foreach sink $sinks {
      set time [pin_arrival $sink $clock_name $corner]
      if { $time == {} } {
        incr missing
      } else {
        lappend times $time
      }
    }
    set controller [pin_arrival $controller_pin $clock_name $corner]
    set trunk [pin_arrival $trunk_pin $clock_name $corner]
    if { $missing > 0 || [llength $times] == 0 || $controller == {} || $trunk == {} } {
      puts "CLOCK $mode $corner $domain FAIL: $missing of [llength $sinks] sinks or a stage pin not reached by $clock_name"
      incr failed
      continue
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set skew [expr { $latest - $earliest }]
    set trunk_delay [expr { $trunk - $controller }]
    set tree_delay [expr { $latest - $trunk }]
    set misses {}
    foreach { name value limit } [list insertion $latest $insertion_limit skew $skew $skew_limit \
      controller $controller $controller_limit trunk $trunk_delay $trunk_limit tree $tree_delay $tree_limit] {
      if { $value > $limit } {
        lappend misses $name
      }
    }
    set verdict [expr { [llength $misses] == 0 ? "PASS" : "FAIL ([join $misses {, }])" }]
    if { [llength $misses] > 0 } {
      incr failed
    }
    puts [format "CLOCK %-7s %-4s %-4s %-8s sinks %5d insertion %6.1f min %6.1f skew %5.1f controller %5.1f trunk %5.1f tree %6.1f %s" \
      $mode $corner $domain $clock_name [llength $times] $latest $earliest $skew $controller $trunk_delay \
      $tree_delay $verdict]
  }
}

# ----------------------------------------------------------------------------
# Cell mix and utilization, once
# ----------------------------------------------------------------------------

if { $mode == "func" } {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILLER* [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + [master_area $master] }]
    if { [$master isBlock] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set share [expr { 100.0 * $slvt / $cells }]
  set verdict [expr { $share <= $slvt_limit ? "PASS" : "FAIL" }]
  if { $share > $slvt_limit } {
    incr failed
  }
  puts [format "CELLS SLVT %d of %d, %.1f %% %s" $slvt $cells $share $verdict]
  puts [format "CELLS utilization %.2f %% of %.0f um2 (fill excluded)" [expr { 100.0 * $cell_area / $core_area }] \
    $core_area]
}

puts [expr { $failed == 0 ? "CLOCK-MODE $mode PASS" : "CLOCK-MODE $mode FAIL" }]
