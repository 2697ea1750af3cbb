# ============================================================================
# cts.tcl : clock tree per domain, SRAM clocks, gate balance
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
load_stage 3_3_repair
set_clock_wiring

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------

# The controllers' gates and multiplexers and the clock gates go to SLVT
# before the tree, so that it is built on their final delays.
puts "Clock path cells swapped to SLVT: [swap_to_slvt [clock_network_cells]]"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well ahead of their registers. Their pins are taken off the
# clock nets here and hung on a leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Controller outputs
# ----------------------------------------------------------------------------

# Placement repair buffers clock nets as if they were data, with small cells
# (a chain of three on the long net from the core controller at the west edge
# to the middle of the core). They are taken out, and each controller output
# gets one strong driver beside it, so that the tree builder roots its tree
# on a sharp edge.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

set kept_nets { core_clock dev_clock }
set removed 0
foreach inst [clock_network_cells] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if { [lsearch -exact $kept_nets [$output_net getName]] >= 0 || [llength [$output_net getBTerms]] > 0 } {
    set from_net $input_net
    set to_net $output_net
  } else {
    set from_net $output_net
    set to_net $input_net
  }
  odb::dbInst_destroy $inst
  foreach iterm [$from_net getITerms] {
    $iterm connect $to_net
  }
  odb::dbNet_destroy $from_net
  incr removed
}
puts "Repair buffers taken off the clock nets: $removed"

set trunk_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach root_name $kept_nets {
  set root_net [$block findNet $root_name]
  set driver [driver_of $root_net]
  $driver disconnect
  set source_net [odb::dbNet_create $block ${root_name}_source]
  $source_net setSigType CLOCK
  $driver connect $source_net
  set buffer [odb::dbInst_create $block $trunk_driver ${root_name}_driver]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $root_net
  puts "Controller output $root_name driven by [$buffer getName] beside [[$driver getInst] getName]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# An ICGx1 gives its subtree root a slow edge, and every gated register of
# the block sits behind one. The controllers' pulse gates drive one gate.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set upsized 0
foreach inst [clock_network_cells] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] && ![string match *_occ/* [$inst getName]] } {
    $inst swapMaster $gate_master
    incr upsized
  }
}
puts "Clock gates upsized: $upsized"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Each controller's output net is the root of its domain's tree; the clock
# gates below it get subtrees that the builder balances against it.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# The builder's dummy loads come from the data library
puts "Tree cells swapped to SLVT: [swap_to_slvt [clock_network_cells]]"

# ----------------------------------------------------------------------------
# Controller registers
# ----------------------------------------------------------------------------

# The builder delays the controllers' own registers on the port nets to the
# domain tree's insertion. They share no path with the domain registers, so
# the delay chain is taken out and they are clocked straight from the port.
proc leads_to_pulse_gate { inst } {
  # The builder's dummy loads are buffers with no output net
  if { ![regexp {^BUF} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set load_inst [$load getInst]
    if { [string match *_occ/pulse_gate/* [$load_inst getName]] } {
      return 1
    }
    if { [$load isInputSignal] && [leads_to_pulse_gate $load_inst] } {
      return 1
    }
  }
  return 0
}

set bypassed 0
foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set chain_found 1
  while { $chain_found } {
    set chain_found 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if { ![string match delaybuf_* [$inst getName]] && ![leads_to_pulse_gate $inst] } {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      foreach load [$output_net getITerms] {
        $load connect $port_net
      }
      odb::dbNet_destroy $output_net
      incr bypassed
      set chain_found 1
      break
    }
  }
}
puts "Delay buffers taken off the clock ports: $bypassed"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its pin, fed from the net
# that feeds the nearest register leaf, so it is clocked with the registers.
proc sinks_below { root } {
  set sinks {}
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_clock_sink $inst] } {
        lappend sinks $iterm
        set reaches_register 1
      } elseif { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] \
        && [[$inst findITerm Y] getNet] != "NULL" } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if { $reaches_register } {
      lappend leaves $net
    }
  }
  return [list $sinks $leaves]
}

set leaf_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach leaf [lindex [sinks_below [$block findNet $root_name]] 1] {
    set driver [driver_of $leaf]
    if { $driver == {} } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [$block findNet $root_name]
  if { $best != {} && [[[$best getInst] findITerm A] getNet] != "NULL" } {
    set feed [[[$best getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_buffer sram_clock_buffer_$index]
  $buffer setLocation [expr { $pin_x - 2000 }] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "SRAM clock %s/%s fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed getName]]
  incr index
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The constraints on the built tree are read by cts_repair.tcl in a session
# of its own. The balance below needs only the clock arrivals.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------

# The builder balances gated branches against free ones coarsely, leaving
# gated registers up to 80 ps early. Each clock gate whose registers are
# early on the mean of its domain's free registers gets a chain of
# buffers ahead of its clock pin.
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set buffer_delay 13.0
set arrivals [clock_arrivals slow]
proc sink_arrivals { arrivals clock sinks } {
  set times {}
  foreach iterm $sinks {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if { [dict exists $arrivals $clock $name] } {
      lappend times [dict get $arrivals $clock $name]
    }
  }
  return $times
}

foreach { clock root_name } { core_clk core_clock dev_clk dev_clock } {
  set free_sinks [lindex [sinks_below [$block findNet $root_name]] 0]
  set free_times [sink_arrivals $arrivals $clock $free_sinks]
  set target [expr { [tcl::mathop::+ {*}$free_times] / [llength $free_times] }]
  set gates 0
  set added 0
  foreach inst [clock_network_cells] {
    if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] == "NULL" } {
      continue
    }
    set times [sink_arrivals $arrivals $clock [lindex [sinks_below [[$inst findITerm GCLK] getNet]] 0]]
    if { [llength $times] == 0 } {
      continue
    }
    set early [expr { $target - [tcl::mathop::+ {*}$times] / [llength $times] }]
    set count [expr { min(8, int(round($early / $buffer_delay))) }]
    if { $count < 1 } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$inst getLocation] x y
    for { set step 0 } { $step < $count } { incr step } {
      set buffer [odb::dbInst_create $block $delay_buffer clock_balance_buffer_${gates}_$step]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_balance_${gates}_$step]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      set previous $net
    }
    $clock_pin connect $previous
    incr gates
    incr added $count
  }
  puts [format "Clock gates balanced in %s: %d, %d buffers, free registers at %.1f ps" \
    $clock $gates $added $target]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage 4_1_cts_tree
