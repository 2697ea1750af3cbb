# ============================================================================
# cts.tcl : clock trunks, H-tree, split clock gates, leaf trees
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
load_stage 3_3_repair
set_clock_wiring

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc loads_of { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

proc um { microns } {
  return [ord::microns_to_dbu $microns]
}

# A placed buffer on a new net, fed from input_net
proc add_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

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

# Placement repair buffers clock nets as if they were data, with small cells.
# They are taken out, and each controller output gets one strong driver
# beside its multiplexer to start the trunk.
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

set root_driver [$db findMaster BUFx24_ASAP7_75t_SL]
foreach root_name $kept_nets {
  set root_net [$block findNet $root_name]
  set driver [driver_of $root_net]
  $driver disconnect
  set source_net [odb::dbNet_create $block ${root_name}_source]
  $source_net setSigType CLOCK
  $driver connect $source_net
  set buffer [odb::dbInst_create $block $root_driver ${root_name}_driver]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $root_net
  puts "Controller output $root_name driven by [$buffer getName] beside [[$driver getInst] getName]"
}

# The clock ports drive the controllers' own registers as well, which loads
# the port's driver and slows the pulse gate. Those registers are moved
# behind one buffer each, so that a PLL port drives its pulse gate alone.
set register_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
foreach port $clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set moved {}
  foreach iterm [loads_of $port_net] {
    set inst [$iterm getInst]
    if { [string match *pulse_gate* [$inst getName]] || [string match *_occ/_37_ [$inst getName]] } {
      continue
    }
    lappend moved $iterm
  }
  set xs [lmap iterm $moved { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $moved { lindex [$iterm getAvgXY] 2 }]
  set register_net [add_buffer ${port}_controller_registers $register_buffer \
    [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }] $port_net]
  foreach iterm $moved {
    $iterm connect $register_net
  }
  puts "Controller registers on $port moved behind [$register_net getName]: [llength $moved]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate of the RTL clocks registers spread over up to 90 um (a run entry of
# the merge, a group of in-flight entries), which the builder could reach
# only through a subtree of two or three levels below the gate. Each gate is
# split by location into parts of at most 16 registers within 30 um, and
# every part gets its own gate at the centre of its registers, with the
# same enables. A part then drives its registers directly.
set gate_master  [$db findMaster ICGx4_ASAP7_75t_SL]
set gate_loads   16
set gate_span    [um 30]

proc split_by_location { points max_count max_span } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $points] <= $max_count && $width + $height <= $max_span } {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $max_count $max_span] \
    [split_by_location [lrange $sorted $half end] $max_count $max_span]]
}

proc centre_of { points } {
  set count [llength $points]
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count }]
  return [list $x $y]
}

set gates [lmap inst [clock_network_cells] {
  expr { [string match ICG* [[$inst getMaster] getName]] && ![string match *_occ/* [$inst getName]] ? $inst : [continue] }
}]
set parts_added 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [loads_of $gated_net] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set parts [split_by_location $points $gate_loads $gate_span]
  set gate_name [$gate getName]
  set net_name [$gated_net getName]
  for { set index 0 } { $index < [llength $parts] } { incr index } {
    set part [lindex $parts $index]
    if { $index == 0 } {
      set part_gate $gate
    } else {
      set part_gate [odb::dbInst_create $block $gate_master ${gate_name}_part$index]
      foreach pin { CLK ENA SE } {
        [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block ${net_name}_part$index]
      $part_net setSigType CLOCK
      [$part_gate findITerm GCLK] connect $part_net
      foreach point $part {
        [lindex $point 0] connect $part_net
      }
      incr parts_added
    }
    lassign [centre_of $part] x y
    $part_gate setLocation [expr { int($x) }] [expr { int($y) }]
    $part_gate setPlacementStatus PLACED
  }
}
puts "Clock gates split by location: [llength $gates] gates, $parts_added parts added"

# The parts stretch each gate's test enable net over the area of its
# registers, up to a hundred gates on one net. On such nets extraction read
# up to 2.2 times the slew of the placement estimate, more than a slew margin
# would cover, while nets of a few dozen buffers read within 20 %. Each net
# is therefore split by location into groups of at most 16 gates within
# 20 um, each behind a BUFx4 at its centre, and those buffers again into
# groups of at most 8 within 60 um.
proc buffer_groups { net pins max_count max_span name } {
  global block enable_buffer
  set points [lmap iterm $pins { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set groups [split_by_location $points $max_count $max_span]
  if { [llength $groups] < 2 } {
    return $pins
  }
  set inputs {}
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    set group [lindex $groups $index]
    lassign [centre_of $group] x y
    set buffer [odb::dbInst_create $block $enable_buffer ${name}_${index}_buffer]
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach point $group {
      [lindex $point 0] connect $group_net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set enable_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set enable_nets [dict create]
foreach gate $gates {
  set net [[$gate findITerm SE] getNet]
  set driver [driver_of $net]
  if { $driver == {} || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    dict set enable_nets [$net getName] $net
  }
}
set buffers_before [llength [$block getInsts]]
dict for { net_name net } $enable_nets {
  set pins [lmap iterm [loads_of $net] {
    expr { [[$iterm getMTerm] getName] == "SE" && [string match ICG* [[[$iterm getInst] getMaster] getName]] \
      ? $iterm : [continue] }
  }]
  set leaf_inputs [buffer_groups $net $pins 16 [um 20] ${net_name}_group]
  buffer_groups $net $leaf_inputs 8 [um 60] ${net_name}_area
}
puts "Test enable nets split by location: [dict size $enable_nets] nets,\
  [expr { [llength [$block getInsts]] - $buffers_before }] buffers"

# The new groups and the enable nets are repaired for slew before the tree
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Trunks and H-tree
# ----------------------------------------------------------------------------

# Each domain's trunk runs from the driver beside its controller to the
# centre of its sinks, east first and then north or south, with a BUFx16f
# about every 85 um. The core_clk trunk ends in a two-level H-tree of 16
# taps. The dev_clk sinks lie together in the north-east, so its trunk ends
# in one tap.
set root_buffer  [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_buffer   [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step   [um 85]

proc sink_box { loads } {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc build_trunk { root_name x1 y1 last_master } {
  global trunk_buffer trunk_step
  set block [ord::get_db_block]
  set net [$block findNet $root_name]
  lassign [[[driver_of $net] getInst] getLocation] x0 y0
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(round(double($length) / $trunk_step))) }]
  set nets [list $net]
  for { set step 1 } { $step <= $count } { incr step } {
    set along [expr { double($length) * $step / $count }]
    if { $along <= abs($x1 - $x0) } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set rest [expr { $along - abs($x1 - $x0) }]
      set y [expr { $y0 + ($y1 > $y0 ? $rest : -$rest) }]
    }
    if { $step == $count && $last_master == {} } {
      break
    }
    set master [expr { $step == $count ? $last_master : $trunk_buffer }]
    set net [add_buffer ${root_name}_trunk_$step $master $x $y $net]
    lappend nets $net
  }
  return $nets
}

set core_root [$block findNet core_clock]
set core_sinks [loads_of $core_root]
lassign [sink_box $core_sinks] x0 y0 x1 y1
set centre_x [expr { ($x0 + $x1) / 2 }]
set centre_y [expr { ($y0 + $y1) / 2 }]
set quarter_x [expr { ($x1 - $x0) / 4 }]
set quarter_y [expr { ($y1 - $y0) / 4 }]
set trunk_nets [build_trunk core_clock $centre_x $centre_y {}]

# The H-tree root is split into a west and an east half, each a BUFx24 at
# the centre driving the two branches on its side, to halve the load of the
# widest wires.
set htree_roots [dict create]
set trunk_end [lindex $trunk_nets end]
foreach { sign_x side } { -1 west  1 east } {
  set root_net [add_buffer core_clock_root_$side $root_buffer $centre_x $centre_y $trunk_end]
  dict set htree_roots $sign_x $root_net
  lappend trunk_nets $root_net
}

# Each H-tree leaf holds two taps, one for the registers and one for the
# clock gates of its area. The builder then gives the few gates a shallower
# tree than the many registers, which makes up for the gate's own delay.
set taps {}
set branch_nets {}
set branch 0
foreach { sign_x sign_y } { -1 -1  1 -1  -1 1  1 1 } {
  set branch_x [expr { $centre_x + $sign_x * $quarter_x }]
  set branch_y [expr { $centre_y + $sign_y * $quarter_y }]
  set branch_net [add_buffer core_clock_branch_$branch $trunk_buffer $branch_x $branch_y [dict get $htree_roots $sign_x]]
  lappend trunk_nets $branch_net
  lappend branch_nets $branch_net
  foreach { tap_sign_x tap_sign_y } { -1 -1  1 -1  -1 1  1 1 } {
    set tap_x [expr { $branch_x + $tap_sign_x * $quarter_x / 2 }]
    set tap_y [expr { $branch_y + $tap_sign_y * $quarter_y / 2 }]
    set index [llength $taps]
    set register_net [add_buffer core_clock_tap_$index $tap_buffer $tap_x $tap_y $branch_net]
    set gate_net [add_buffer core_clock_gate_tap_$index $tap_buffer $tap_x $tap_y $branch_net]
    lappend taps [list $register_net $gate_net $tap_x $tap_y $branch_net]
  }
  incr branch
}

# Every sink goes to its nearest tap
foreach iterm $core_sinks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach tap $taps {
    lassign $tap register_net gate_net tap_x tap_y
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $tap
      set best_distance $distance
    }
  }
  lassign $best register_net gate_net
  $iterm connect [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $gate_net : $register_net }]
}

# The builder clusters the sinks of a large net behind leaf buffers of its
# own (seen from about 200 sinks up), which puts the registers of a crowded
# gate tap one buffer level deeper than those of the other gate taps. A gate
# tap with more than 150 gates (the merge's run entries) is split by
# location, and each share gets its own tap. The shares hang on a second
# branch buffer beside the first, fed from the same H-tree root, since three
# more taps on the branch would slow every other tap of its quarter.
set tap_gates 150
foreach tap $taps {
  lassign $tap register_net gate_net tap_x tap_y branch_net
  set points {}
  foreach iterm [loads_of $gate_net] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  if { [llength $points] <= $tap_gates } {
    continue
  }
  set branch_driver [[driver_of $branch_net] getInst]
  lassign [$branch_driver getLocation] x y
  set gate_branch_net [add_buffer [$branch_driver getName]_gates $trunk_buffer $x $y \
    [[$branch_driver findITerm A] getNet]]
  lappend trunk_nets $gate_branch_net
  lappend branch_nets $gate_branch_net
  [[[driver_of $gate_net] getInst] findITerm A] connect $gate_branch_net
  set shares [split_by_location $points $tap_gates [um 1000]]
  for { set index 1 } { $index < [llength $shares] } { incr index } {
    lassign [centre_of [lindex $shares $index]] x y
    set share_net [add_buffer [$gate_net getName]_$index $tap_buffer $x $y $gate_branch_net]
    foreach point [lindex $shares $index] {
      [lindex $point 0] connect $share_net
    }
    lappend taps [list {} $share_net $x $y $gate_branch_net]
  }
  puts "Gate tap [$gate_net getName] split into [llength $shares] taps of up to $tap_gates gates"
}

set tap_nets {}
foreach tap $taps {
  foreach net [lrange $tap 0 1] {
    if { $net == {} } {
      continue
    }
    if { [llength [loads_of $net]] == 0 } {
      odb::dbInst_destroy [[driver_of $net] getInst]
      odb::dbNet_destroy $net
      continue
    }
    lappend tap_nets [$net getName]
  }
}
puts [format "core_clk H-tree: centre (%.1f, %.1f) um, taps %.1f by %.1f um apart" \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
  [ord::dbu_to_microns [expr { 2 * $quarter_x }]] [ord::dbu_to_microns [expr { 2 * $quarter_y }]]]
puts "core_clk sinks per tap: [lmap name $tap_nets { list $name [llength [loads_of [$block findNet $name]]] }]"

set dev_root [$block findNet dev_clock]
set dev_sinks [loads_of $dev_root]
lassign [sink_box $dev_sinks] x0 y0 x1 y1
set dev_nets [build_trunk dev_clock [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $tap_buffer]
set dev_tap [lindex $dev_nets end]
foreach iterm $dev_sinks {
  $iterm connect $dev_tap
}
lappend tap_nets [$dev_tap getName]
lappend trunk_nets {*}[lrange $dev_nets 0 end-1]
puts "dev_clk trunk: [expr { [llength $dev_nets] - 1 }] buffers, [llength $dev_sinks] sinks on [$dev_tap getName]"

# Trunk and H-tree wires at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk and H-tree nets on clock_trunk: [llength $trunk_nets]"

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# The builder works only below the taps, so it leaves the trunks alone. The
# nets of the gate parts are left out, since each part drives its
# registers directly.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -apply_ndr none

# The builder's dummy loads come from the data library
puts "Tree cells swapped to SLVT: [swap_to_slvt [clock_network_cells]]"

# The builder puts root buffers of its own behind each tap, so the tap
# buffer is taken out and its feed drives those root buffers directly.
set bypassed 0
foreach tap_name $tap_nets {
  set tap_net [$block findNet $tap_name]
  set loads [loads_of $tap_net]
  set buffered [lmap iterm $loads { expr { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue] } }]
  if { [llength $buffered] != [llength $loads] } {
    continue
  }
  set tap [[driver_of $tap_net] getInst]
  set feed [[$tap findITerm A] getNet]
  odb::dbInst_destroy $tap
  foreach iterm $loads {
    $iterm connect $feed
  }
  odb::dbNet_destroy $tap_net
  incr bypassed
}
puts "Tap buffers merged into the builder's root buffers: $bypassed"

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

set leaf_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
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
# Tap balance
# ----------------------------------------------------------------------------

# The builder gives a tap with few sinks a shallower tree than one with a
# thousand, so the registers of small taps are early. Each root buffer of
# the builder on a branch gets a chain of BUFx4 ahead of it, one for every
# 25 ps by which its latest register is early on the domain's latest. A
# BUFx4 in such a chain takes 22 to 31 ps at SS, so a smaller step would
# push a padded tap past the latest register.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [dict get [clock_arrivals slow] core_clk]

proc registers_below { net } {
  set names {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if { [is_clock_sink $inst] } {
      lappend names "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend names {*}[registers_below [$output getNet]]
      }
    }
  }
  return $names
}

set delay_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set buffer_delay 25.0
set tolerance    10.0
set groups {}
foreach branch_net $branch_nets {
  foreach iterm [loads_of $branch_net] {
    set times [lmap name [registers_below [[[$iterm getInst] findITerm Y] getNet]] { dict get $arrivals $name }]
    lappend groups [list $iterm [tcl::mathfunc::max {*}$times]]
  }
}
set latest [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 1 }]]
set padded 0
set added 0
foreach group $groups {
  lassign $group iterm group_latest
  set count [expr { min(6, int(($latest - $tolerance - $group_latest) / $buffer_delay)) }]
  if { $count < 1 } {
    continue
  }
  set inst [$iterm getInst]
  set previous [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  for { set step 0 } { $step < $count } { incr step } {
    set previous [add_buffer [$inst getName]_delay_$step $delay_buffer $x $y $previous]
  }
  $iterm connect $previous
  incr padded
  incr added $count
}
puts [format "Taps balanced: %d of %d, %d buffers, latest register at %.1f ps" $padded [llength $groups] $added $latest]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage 4_1_cts_tree
