# ============================================================================
# eco_patch.tcl : changed cones copied into the final database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 7_0_start
source $::env(FLOW_DIR)/load_built.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers

proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The database keeps a hierarchical name's brackets escaped
proc database_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if { $inst == "NULL" } {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# The port buffers stay the only loads and drivers of their ports
proc past_port_buffer { net } {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
  if { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[lindex $loads 0] getInst] findITerm Y]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Registers keep their names; the copied gates and their nets get new ones
set nets [dict create]
set added {}
set new_registers {}
set endpoints {}
set cell_count 0
set patch [open $::env(ECO_PATCH)]
while { [gets $patch line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  switch -- [lindex $line 0] {
    changed {}
    leaf {
      lassign $line - id kind name pin
      switch -- $kind {
        pin {
          set net [[find_iterm $name $pin] getNet]
        }
        port {
          set bterm [$block findBTerm $name]
          if { $bterm == "NULL" } {
            error "no port $name"
          }
          set net [$bterm getNet]
          set buffer_output [past_port_buffer $net]
          if { $buffer_output != "" } {
            set net [$buffer_output getNet]
          }
        }
        default {
          error "leaf $id of kind $kind"
        }
      }
      if { $net == "NULL" } {
        error "leaf $kind $name $pin has no net"
      }
      dict set nets $id $net
    }
    register {
      lassign $line - name master
      if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour] } {
        error "register $name of $master has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFH$drive$flavour] [database_name $name]]
      lappend added $inst
      lappend new_registers $inst
    }
    cell {
      lassign $line - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_$cell_count]
      incr cell_count
      set patch_cell($name) $inst
      lappend added $inst
    }
    pin {
      lassign $line - name pin id
      if { [info exists patch_cell($name)] } {
        set iterm [$patch_cell($name) findITerm $pin]
      } else {
        set iterm [find_iterm $name $pin]
      }
      if { ![dict exists $nets $id] } {
        dict set nets $id [odb::dbNet_create $block eco_net_$id]
      }
      $iterm connect [dict get $nets $id]
    }
    endpoint {
      lappend endpoints [lrange $line 1 end]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $patch

# Endpoints leave their old drivers for the copied cones
set old_nets {}
foreach endpoint $endpoints {
  if { [lindex $endpoint 0] != "pin" } {
    error "patch endpoint $endpoint is no register or macro pin"
  }
  lassign $endpoint - name pin id
  set iterm [find_iterm $name $pin]
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    lappend old_nets [$old_net getName]
    $iterm disconnect
  }
  if { ![dict exists $nets $id] } {
    error "endpoint $name $pin reads net $id, which nothing drives"
  }
  $iterm connect [dict get $nets $id]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Nets go by name, since one that is destroyed can come up again
set removed_names {}
set pending [lsort -unique $old_nets]
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [has_loads $net] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} $master] } {
      error "sweep reached register or macro [$driver getName]"
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_loads [$iterm getNet]] } {
        set busy 1
      }
    }
    if { $busy } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
  }
}
puts "ECO patch: [llength $added] cells added, [llength $removed_names] dead cells removed"

# ----------------------------------------------------------------------------
# Scan and clock of the new registers
# ----------------------------------------------------------------------------

# A placed neighbour's location stands in for each new cell, repeated so
# that gates between new cells settle between their placed ends
proc pin_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set fixed_points [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { [lsearch -exact $added $neighbour] < 0 } {
        lassign [pin_centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  dict set fixed_points $inst [list $xs $ys]
}
set position [dict create]
foreach inst $added {
  lassign [dict get $fixed_points $inst] xs ys
  if { [llength $xs] > 0 } {
    dict set position $inst [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  }
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $added {
    lassign [dict get $fixed_points $inst] xs ys
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst && [dict exists $position [$other getInst]] } {
          lassign [dict get $position [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] > 0 } {
      dict set position $inst [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    }
  }
}
foreach inst $added {
  if { ![dict exists $position $inst] } {
    error "no placed neighbour reaches [$inst getName]"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A core_clk register is ungated when its tree leads back to the
# controller without a clock gate
proc ungated_core { inst } {
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  if { [lsearch -exact $clocks core_clk] < 0 || [lsearch -exact $clocks dev_clk] >= 0 } {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 30 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 0
    }
    if { [string match core_occ/* [$driver getName]] } {
      return 1
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The new registers join the chain of the nearest ungated core_clk scan
# register, ahead of it, and take its clock leaf and scan enable
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr { $sum_x / max(1, [llength $new_registers]) }]
set centre_y [expr { $sum_y / max(1, [llength $new_registers]) }]
set candidates {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0 } {
    lassign [$inst getLocation] x y
    lappend candidates [list [expr { abs($x - $centre_x) + abs($y - $centre_y) }] $inst]
  }
}
set neighbour ""
foreach entry [lsort -integer -index 0 $candidates] {
  set inst [lindex $entry 1]
  if { [[$inst findITerm SI] getNet] != "NULL" && [ungated_core $inst] } {
    set neighbour $inst
    break
  }
}
if { [llength $new_registers] > 0 } {
  if { $neighbour == "" } {
    error "no ungated core_clk scan register for the new registers"
  }
  set scan_in_net [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $new_registers] {
    [$inst findITerm SI] connect $scan_in_net
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    set scan_in_net [[$inst findITerm QN] getNet]
  }
  [$neighbour findITerm SI] connect $scan_in_net
  puts "ECO patch: [llength $new_registers] registers ahead of [$neighbour getName] in its chain, on clock net [[[$neighbour findITerm CLK] getNet] getName]"
}

# The stitching report of the start, with the new registers in their chain
set start_report [open $::env(ECO_START_REPORTS)/scan_chains.txt]
set chain_lines [split [string trimright [read $start_report] \n] \n]
close $start_report
set ordered [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $new_registers]
set header_index -1
set written {}
foreach line $chain_lines {
  if { [regexp {^chain} $line] } {
    set header_index [llength $written]
  }
  if { [llength $new_registers] > 0 && [string trim $line] == [$neighbour getName] } {
    foreach inst $ordered {
      lappend written "  [$inst getName]"
    }
    regexp {^(chain\s+\d+\s+\S+\s+)(\d+)( registers.*)$} [lindex $written $header_index] -> head count tail
    lset written $header_index [format "%s%d%s" $head [expr { $count + [llength $new_registers] }] $tail]
  }
  lappend written $line
}
set chain_report [open $reports_dir/scan_chains.txt w]
puts $chain_report [join $written \n]
close $chain_report

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only cells that the start database lacks may move in legalization
proc legalize_new_cells { } {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The start database's extracted parasitics hold for every unchanged net.
# The new nets have none until they are routed. No margin is asked for, so
# that the repair touches only paths that the patch has made to fail.
proc timing_line { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [format "setup worst %8.1f ps, hold worst %8.1f ps" $setup $hold]
}

define_process_corner -ext_model_index 0 X
foreach corner { slow fast } {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set timing_before [timing_line]
puts "ECO patch before repair: $timing_before"
repair_design
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 0
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0 -skip_last_gasp
legalize_new_cells
set timing_after [timing_line]
puts "ECO patch after repair: $timing_after"
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0 } {
    lappend added $inst
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]) } {
    lappend changed_nets $name
  }
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  lassign [dict get $before $name] master x y
  if { $master != [[$inst getMaster] getName] } {
    incr resized
  }
  if { [list $x $y] != [$inst getLocation] } {
    incr moved
  }
}

set report [open $reports_dir/7_1_patch.txt w]
puts $report "ECO patch on the start database, written by flow/eco_patch.tcl"
puts $report ""
puts $report [format "Registers added      %7d" [llength $new_registers]]
puts $report [format "Cells added          %7d" [llength $added]]
puts $report [format "Cells removed        %7d" [llength $removed_names]]
puts $report [format "Start cells resized  %7d" $resized]
puts $report [format "Start cells moved    %7d" $moved]
puts $report [format "Nets changed         %7d" [llength $changed_nets]]
puts $report ""
puts $report "Before repair (start parasitics; new nets without wires): $timing_before"
puts $report "After repair:                                             $timing_after"
puts $report ""
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added   %-24s %-56s %9.3f %9.3f" [[$inst getMaster] getName] [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name [lsort $removed_names] {
  puts $report "removed $name"
}
foreach name [lsort $changed_nets] {
  puts $report "net     $name"
}
close $report

write_db $db_dir/7_1_patch.odb
