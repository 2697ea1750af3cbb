# ============================================================================
# clock_setup.tcl : clock wiring, clock network query, stage report
# ============================================================================

set clock_layers   M5-M6
set clock_ports    {core_clk dev_clk scan_clk}

# Clock wires are estimated on the M5 and M6 that carry them, where the
# platform's default of 51 ohm/um would overstate insertion by half.
proc set_clock_wiring { } {
  global clock_layers min_routing_layer max_routing_layer
  set_wire_rc -clock -layers {M5 M6}
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc is_clock_sink { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]] }]
}

# Every cell between a clock port and the registers: controller gates and
# multiplexers, clock gates and tree buffers
proc clock_network_cells { } {
  global clock_ports
  set block [ord::get_db_block]
  set queue {}
  foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen_nets  [dict create]
  set seen_cells [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen_nets [$net getName]] } {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [is_clock_sink $inst] || [dict exists $seen_cells [$inst getName]] } {
        continue
      }
      dict set seen_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen_cells]
}

proc swap_to_slvt { insts } {
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt_name] } {
      continue
    }
    set slvt_master [[ord::get_db] findMaster $slvt_name]
    if { $slvt_master == "NULL" } {
      error "no SLVT twin of $name for clock cell [$inst getName]"
    }
    $inst swapMaster $slvt_master
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc clock_slack { clock corner delay } {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    return {}
  }
  # A later search frees the paths of this one, so the slack is read now
  set wns [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [list $wns $total [llength $failing]]
}

# {clock {pin ps}}: latest rising clock arrival at each register and macro
# clock pin, for one corner
proc clock_arrivals { corner } {
  sta::worst_slack_cmd max
  set found [dict create]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
          lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock] \
        || $path_corner != $corner } {
        continue
      }
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]]
      set name [get_full_name $pin]
      if { ![dict exists $found $clock $name] || [dict get $found $clock $name] < $time } {
        dict set found $clock $name $time
      }
    }
    $paths finish
  }
  return $found
}

proc report_stage { stage parasitics } {
  global reports_dir
  set block [ord::get_db_block]
  set report [open $reports_dir/$stage.txt w]

  puts $report "Timing at $stage (ps, $parasitics)"
  puts $report [format "  %-10s %-6s %-6s %10s %12s %10s" clock check corner WNS TNS failing]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach { check delay corner } { setup max slow  hold min slow  setup max fast  hold min fast } {
      set figures [clock_slack $clock $corner $delay]
      if { $figures == {} } {
        continue
      }
      lassign $figures wns tns failing
      puts $report [format "  %-10s %-6s %-6s %10.1f %12.1f %10d" $clock $check $corner $wns $tns $failing]
    }
  }

  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set cell_area  0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + [master_area $master] }]
      continue
    }
    if { [string match FILLER* [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + [master_area $master] }]
    incr cell_count
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_count
    }
  }
  set clock_cells [clock_network_cells]
  set clock_slvt 0
  foreach inst $clock_cells {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr clock_slvt
    }
  }
  puts $report ""
  puts $report [format "Cells            %8d (fill excluded, taps included)" $cell_count]
  puts $report [format "SLVT cells       %8d %6.1f %%" $slvt_count [expr { 100.0 * $slvt_count / $cell_count }]]
  puts $report [format "Clock cells      %8d, %d of them SLVT" [llength $clock_cells] $clock_slvt]
  puts $report [format "Utilization      %8.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area]
  close $report

  set report [open $reports_dir/$stage.txt a]
  puts $report ""
  puts $report "Clock latency from the clock port, rising edge at the sinks (ps)"
  puts $report [format "  %-10s %-6s %-12s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
  foreach corner { slow fast } {
    set arrivals [clock_arrivals $corner]
    foreach clock { core_clk dev_clk } {
      set groups [dict create tree {} controller {}]
      dict for {pin time} [dict get $arrivals $clock] {
        set group [expr { [regexp {^(core|dev)_occ/} $pin] ? "controller" : "tree" }]
        dict lappend groups $group $time
      }
      dict for {group times} $groups {
        if { [llength $times] == 0 } {
          continue
        }
        set minimum [tcl::mathfunc::min {*}$times]
        set maximum [tcl::mathfunc::max {*}$times]
        puts $report [format "  %-10s %-6s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group \
          [llength $times] $minimum $maximum [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
          [expr { $maximum - $minimum }]]
      }
    }
  }
  close $report
  puts [read [open $reports_dir/$stage.txt]]
}
