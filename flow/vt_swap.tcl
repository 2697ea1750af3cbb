# ============================================================================
# vt_swap.tcl : SLVT swap of the cells on slow paths
# ============================================================================

# The three threshold flavours of a cell share one footprint and one pin
# layout, so a swap changes neither placement nor routing. Cells on every
# path below the margin at SS are swapped to SLVT, round by round, while the
# SLVT share stays under the cap. Clock-network cells are left to the tree.
proc swap_slow_paths { margin share_cap rounds } {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set clock_cells [dict create]
  foreach inst [clock_network_cells] {
    dict set clock_cells [$inst getName] 1
  }

  set total 0
  set slvt  0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr slvt
    }
  }
  set cap [expr { int($share_cap * $total) }]

  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }

    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if { $inst == "NULL" || [dict exists $clock_cells [$inst getName]] } {
          continue
        }
        set name [[$inst getMaster] getName]
        if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt_name] } {
          continue
        }
        set slvt_master [$db findMaster $slvt_name]
        if { $slvt_master == "NULL" || $slvt >= $cap } {
          continue
        }
        $inst swapMaster $slvt_master
        incr swapped
        incr slvt
      }
    }

    puts [format "SLVT swap round %d: %d paths under %.0f ps, %d cells swapped, SLVT %d of %d (%.1f %%)" \
      $round [llength $paths] $margin $swapped $slvt $total [expr { 100.0 * $slvt / $total }]]
    if { $swapped == 0 } {
      break
    }
  }
  report_worst_slack -max
}
