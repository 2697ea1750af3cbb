# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/units.tcl
read_db $::env(FLOW_CHECK_DB)
read_checked_sdc $::env(FLOW_SDC)
read_unit_map $::env(FLOW_NETLIST) $design_name

set block [ord::get_db_block]
set failures 0

proc verdict { name passed detail } {
  global failures
  puts [format "Check %-22s %s  %s" $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
  if { !$passed } {
    incr failures
  }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc layer_index { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width  [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# Utilization as the floorplan sized it: taps left out, and each scan flop
# counted at the area of the plain flop that synthesis gave. Rounding the
# outline to whole rows and sites, the tie cells and the scan enable's
# buffers move it by a few tenths of a point, so a figure outside 51.5 to
# 54.5 % means an outline that was not sized from this netlist.
set db [ord::get_db]
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match TAPCELL* $name] } {
    continue
  } elseif { [regexp {^SDFH(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive flavour] } {
    set master [$db findMaster DFFHQN$drive$flavour]
  }
  set area [expr { $area + [master_area $master] }]
}
set utilization [expr { 100.0 * $area / ($core_width * $core_height) }]
verdict utilization [expr { $utilization >= 51.5 && $utilization <= 54.5 }] \
  [format "%.2f %% at the floorplan, target 53 %% within 1.5 points" $utilization]

set aspect [expr { $core_width / $core_height }]
verdict aspect [expr { abs($aspect - 1.6) <= 0.02 }] \
  [format "%.3f (%.2f x %.2f um), target 1.6 with the long side north" $aspect $core_width $core_height]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# A macro is flush with a core edge when only its halo lies between them,
# which holds no row, or else stands at least 14 um from it.
set keepout_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list \
    west  [expr { [microns [$box xMin]] - $core_x0 }] \
    east  [expr { $core_x1 - [microns [$box xMax]] }] \
    south [expr { [microns [$box yMin]] - $core_y0 }] \
    north [expr { $core_y1 - [microns [$box yMax]] }]]
  foreach { side gap } $gaps {
    if { $gap < -1e-6 || ($gap > $macro_halo + 1e-6 && $gap < $edge_clearance - 1e-6) } {
      lappend keepout_faults [format "%s %.2f um from the %s edge" [$inst getName] $gap $side]
    }
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend keepout_faults "[$inst getName] is not fixed"
  }
  if { ([microns [$box yMin]] - $core_y0) / 0.27 - round(([microns [$box yMin]] - $core_y0) / 0.27) > 1e-6 } {
    lappend keepout_faults "[$inst getName] is off the row grid"
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if { [$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo \
      && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo } {
      lappend keepout_faults "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
verdict macro_keepout [expr { [llength $keepout_faults] == 0 }] \
  [expr { [llength $keepout_faults] ? [join [lrange $keepout_faults 0 4] "; "] \
    : "[llength $macros] macros flush or at least $edge_clearance um from the core edge" }]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Every pin lies on the macro's left edge, so R0 faces west and MY east.
proc pin_side { inst } {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  return none
}

# The nearest macro across the pin side, with its y range overlapping
proc facing_macro { inst } {
  global macros
  set box  [$inst getBBox]
  set side [pin_side $inst]
  set best {}
  set best_gap 1e9
  foreach other $macros {
    set near [$other getBBox]
    if { $other == $inst || [$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin] } {
      continue
    }
    set gap [expr { $side == "west" ? [microns [$box xMin]] - [microns [$near xMax]] \
      : [microns [$near xMin]] - [microns [$box xMax]] }]
    if { $gap >= 0 && $gap < $best_gap } {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

set orientation_faults {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set side [pin_side $inst]
  lassign [facing_macro $inst] other gap
  if { $master == "fakeregfile_64x64" } {
    if { [$inst getOrient] != "R0" } {
      lappend orientation_faults "[$inst getName] is [$inst getOrient], not R0"
    } elseif { $other != {} && $gap < 10.0 } {
      lappend orientation_faults [format "%s has %.1f um before its pins" [$inst getName] $gap]
    }
  } elseif { $side == "none" || $other == {} \
    || [[$other getMaster] getName] != $master || [pin_side $other] == $side || $gap < 10.0 } {
    lappend orientation_faults "[$inst getName] ([$inst getOrient]) does not face its pair across a channel"
  }
}

set fifo_files {}
foreach entry [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]] {
  set inst [lindex $entry 1]
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    lappend fifo_files $inst
  }
}
if { [llength $fifo_files] == 2 } {
  lassign $fifo_files upper lower
  if { [[$upper getBBox] yMin] < [[$lower getBBox] yMax] \
    || [[$upper getBBox] xMin] != [[$lower getBBox] xMin] } {
    lappend orientation_faults "the FIFO files do not stand in one column, F0 above F1"
  }
  if { $core_y1 - [microns [[$upper getBBox] yMax]] < $edge_clearance - 1e-6 } {
    lappend orientation_faults "the FIFO column is less than $edge_clearance um below the north edge"
  }
} else {
  lappend orientation_faults "[llength $fifo_files] FIFO files, not 2"
}
verdict macro_orientation [expr { [llength $orientation_faults] == 0 }] \
  [expr { [llength $orientation_faults] ? [join [lrange $orientation_faults 0 4] "; "] \
    : "facing pairs and the FIFO column face their logic" }]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set interfaces {victim status reuse watermark completion extent}
set west_names {core_clk dev_clk scan_clk core_rst_n dev_rst_n test_*}
set pin_faults {}
array set span {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend pin_faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [layer_index $layer] < [layer_index M2] || [layer_index $layer] > [layer_index M7] } {
    lappend pin_faults "$name is on $layer"
  }
  set interface [lindex [split $name _] 0]
  if { [lsearch -exact $interfaces $interface] >= 0 } {
    if { [$box yMax] != [$die yMax] } {
      lappend pin_faults "$name is not on the north edge"
    }
    set x [$box xMin]
    if { ![info exists span($interface)] } {
      set span($interface) [list $x $x]
    }
    lassign $span($interface) low high
    set span($interface) [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
  } elseif { [lsearch -glob $west_names $name] >= 0 || [string match test_* $name] } {
    if { [$box xMin] != [$die xMin] } {
      lappend pin_faults "$name is not on the west edge"
    }
    lappend west_pins [list [$box yMin] $name]
  } else {
    lappend pin_faults "$name belongs to no interface of the plan"
  }
}
set previous {}
foreach interface $interfaces {
  if { ![info exists span($interface)] } {
    lappend pin_faults "no $interface pins"
    continue
  }
  if { $previous != {} && [lindex $span($previous) 1] >= [lindex $span($interface) 0] } {
    lappend pin_faults "$interface pins are not east of the $previous pins"
  }
  set previous $interface
}
set northmost [lrange [lsort -integer -decreasing -index 0 $west_pins] 0 2]
if { [lsort [lsearch -all -inline -index 1 -regexp $northmost {_clk$}]] != [lsort $northmost] } {
  lappend pin_faults "the clock pins are not at the north end of the west edge"
}
verdict pins [expr { [llength $pin_faults] == 0 }] \
  [expr { [llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] \
    : "hub order on the north edge, clocks at the north end of the west edge" }]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [read [open $::env(FLOW_LIMITS)]]
regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer
set layer_faults {}
if { $min_routing_layer != "M2" || $max_routing_layer != $top_layer } {
  lappend layer_faults "the flow routes on $min_routing_layer to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { [layer_index $layer] > [layer_index $top_layer] } {
        lappend layer_faults "[$net getName] has wiring on $layer"
        break
      }
    }
  }
}
verdict routing_layers [expr { [llength $layer_faults] == 0 }] \
  [expr { [llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] \
    : "signals on M2 to $top_layer, the specification's top layer" }]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follow each chain from its scan input through SI and QN, past any
# buffers that repair put on the way, to its scan output.
proc next_in_chain { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        return $inst
      }
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc reaches_port { net port } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [lsearch -exact [$net getBTerms] $port] >= 0 } {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

proc domain_of { inst } {
  set domains {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    if { [get_name $clock] in {core_clk dev_clk} } {
      lappend domains [get_name $clock]
    }
  }
  return $domains
}

set scan_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_count
  }
}
set chain_faults {}
set stitched 0
set lengths {}
for { set chain 0 } { $chain < 11 } { incr chain } {
  set in_port  [$block findBTerm "test_scan_in\[$chain\]"]
  set out_port [$block findBTerm "test_scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" || [$in_port getNet] == "NULL" } {
    lappend chain_faults "chain $chain has no scan ports"
    continue
  }
  set expected [expr { $chain == 10 ? "dev_clk" : "core_clk" }]
  set net [$in_port getNet]
  set length 0
  set last {}
  while { [set inst [next_in_chain $net]] != {} } {
    incr length
    set domain [domain_of $inst]
    if { $domain != $expected } {
      lappend chain_faults "chain $chain holds [$inst getName] of {$domain}"
    }
    if { [is_first_stage $inst] } {
      lappend chain_faults "chain $chain holds the synchronizer stage [$inst getName]"
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" || $length > $scan_count } {
      lappend chain_faults "chain $chain breaks after [$inst getName]"
      break
    }
  }
  if { $length == 0 || ![reaches_port $net $out_port] } {
    lappend chain_faults "chain $chain does not reach test_scan_out\[$chain\]"
  }
  incr stitched $length
  lappend lengths $length
}
if { $stitched != $scan_count } {
  lappend chain_faults "$stitched of $scan_count scan registers are on chains"
}
verdict scan_chains [expr { [llength $chain_faults] == 0 }] \
  [expr { [llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] \
    : "11 chains of {$lengths} registers, one domain each" }]

# ----------------------------------------------------------------------------
# Constraints, placement and supplies
# ----------------------------------------------------------------------------

set constraints_failed [catch { check_constraints } message]
verdict constraints [expr { !$constraints_failed }] \
  [expr { $constraints_failed ? $message : "every endpoint constrained and clocked" }]

set placement_failed [catch { check_placement -verbose } message]
verdict placement [expr { !$placement_failed }] \
  [expr { $placement_failed ? $message : "legal, macros included" }]

foreach net {VDD VSS} {
  set grid_failed [catch { check_power_grid -net $net } message]
  verdict supply_$net [expr { !$grid_failed }] \
    [expr { $grid_failed ? $message : "every supply pin reaches the grid" }]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "Check result: $failures failed"
if { $failures > 0 } {
  exit 1
}
