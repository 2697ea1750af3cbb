# ============================================================================
# scan_stitch.tcl : eleven chains by location, one domain each
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set core_chains 10
set strip_height 5.4

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# Both PLL clocks reach their registers through a controller, next to
# scan_clk, so a register's domain is the PLL clock that arrives at it.
set members(core_clk) {}
set members(dev_clk)  {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  set domains {}
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if { $clock_name == "core_clk" || $clock_name == "dev_clk" } {
      lappend domains $clock_name
    }
  }
  if { [llength $domains] != 1 } {
    error "register [$inst getName] is clocked by {$domains}, not by one PLL clock"
  }
  lappend members($domains) $inst
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Horizontal strips, read east and west in turn, so that neighbours in a
# chain are neighbours on the die.
proc serpentine { insts } {
  global strip_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr { int([ord::dbu_to_microns $y] / $strip_height) }]
    set along [expr { $strip % 2 ? -$x : $x }]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set chains {}
set core_order [serpentine $members(core_clk)]
set core_count [llength $core_order]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $core_count / $core_chains }]
  set last  [expr { ($chain + 1) * $core_count / $core_chains - 1 }]
  lappend chains [list core_clk [lrange $core_order $first $last]]
}
lappend chains [list dev_clk [serpentine $members(dev_clk)]]

proc net_of { iterm_or_bterm name } {
  set net [$iterm_or_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable reaches every scan register. As one net of some 16,000 pins it
# stalls the Steiner trees of repair, so it is buffered here in two levels,
# each buffer serving a run of neighbours along the chains.
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set group_size 24

proc drive_group { loads output_name } {
  global block enable_buffer
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $enable_buffer ${output_name}_buffer]
  $buffer setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output_name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return [$buffer findITerm A]
}

set leaf_inputs {}
set pins {}
foreach entry $chains {
  foreach inst [lindex $entry 1] {
    lappend pins [$inst findITerm SE]
    if { [llength $pins] == $group_size } {
      lappend leaf_inputs [drive_group $pins scan_enable_leaf_[llength $leaf_inputs]]
      set pins {}
    }
  }
}
if { [llength $pins] > 0 } {
  lappend leaf_inputs [drive_group $pins scan_enable_leaf_[llength $leaf_inputs]]
}

set enable_net [net_of [$block findBTerm test_scan_enable] test_scan_enable]
set trunk 0
for { set first 0 } { $first < [llength $leaf_inputs] } { incr first $group_size } {
  set input [drive_group [lrange $leaf_inputs $first [expr { $first + $group_size - 1 }]] \
    scan_enable_trunk_$trunk]
  $input connect $enable_net
  incr trunk
}
puts "Scan enable [llength $leaf_inputs] leaf buffers, $trunk trunk buffers"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------


# The scan outputs are tied low in the RTL: the tie goes, and the port
# takes the last register's QN, so every chain shifts inverted data.
# Synthesis put a buffer between the tie and the port, and both go with
# the nets between them once nothing else reads them.
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

set report [open $reports_dir/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain insts
  if { [llength $insts] == 0 } {
    error "chain $index in $domain has no register"
  }
  set previous [net_of [$block findBTerm "test_scan_in\[$index\]"] "test_scan_in\[$index\]"]
  puts $report [format "chain %2d %-8s %6d registers" $index $domain [llength $insts]]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
    puts $report "  [$inst getName]"
  }

  set out_port [$block findBTerm "test_scan_out\[$index\]"]
  set tie_net  [$out_port getNet]
  $out_port disconnect
  if { $tie_net != "NULL" } {
    remove_dead_driver $tie_net
  }
  $out_port connect $previous
  puts [format "Scan chain %2d %-8s %6d registers" $index $domain [llength $insts]]
  incr index
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_constraints
check_placement -verbose

write_stage 3_2_scan_stitch
