# ============================================================================
# scan_netlist.tcl : chain trace and netlists of a scan database
# ============================================================================

set database    $::env(SCAN_DB)
set out_dir     $::env(SCAN_OUT)
set step        $::env(SCAN_STEP)
set chain_count 11

read_db $database
set block [ord::get_db_block]

proc fail { message } {
  puts "SCAN-NETLIST FAIL: $message"
  exit 1
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_scan_register { inst } {
  return [string match SDF* [master_of $inst]]
}

# Verilog forbids an instance and a net of one name in one scope, which a
# database allows. Such an instance is renamed in this session only, after
# the trace.
proc rename_clashing_instances { } {
  global block
  set renamed 0
  foreach inst [$block getInsts] {
    if { [$block findNet [$inst getName]] != "NULL" } {
      $inst rename "[$inst getName]_cell"
      incr renamed
    }
  }
  puts "Renamed $renamed instances that shared a net's name"
}

# The next chain element after a net, looking through buffers and inverters:
# a list of {kind object inversions}, kind being register or port.
proc chain_successors { net inversions depth } {
  set found {}
  if { $depth > 16 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_register $inst] && $pin == "SI" } {
      lappend found [list register $inst $inversions]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set step [expr { [string match INV* $master] ? 1 : 0 }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set found [concat $found \
            [chain_successors [$output getNet] [expr { $inversions + $step }] [expr { $depth + 1 }]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match "test_scan_out*" [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

if { $step == "write" } {
  rename_clashing_instances
  write_verilog $::env(SCAN_NETLIST)
  puts "SCAN-NETLIST DONE"
  exit 0
}

if { $step == "trace" } {

  # --------------------------------------------------------------------------
  # Chain trace
  # --------------------------------------------------------------------------

  set traced_file [open $out_dir/chains_traced.txt w]
  set arguments {}
  set on_chain [dict create]
  for { set index 0 } { $index < $chain_count } { incr index } {
    set in_port [$block findBTerm "test_scan_in\[$index\]"]
    if { $in_port == "NULL" || [$in_port getNet] == "NULL" } {
      fail "test_scan_in\[$index\] is missing or unconnected"
    }
    set net [$in_port getNet]
    set members {}
    set inversions 0
    while { 1 } {
      set next [chain_successors $net 0 0]
      if { [llength $next] != 1 } {
        set names {}
        foreach entry $next {
          lappend names [[lindex $entry 1] getName]
        }
        fail "chain $index after [llength $members] registers: net [$net getName]\
          leads to [llength $next] chain elements {$names}"
      }
      lassign [lindex $next 0] kind object step_inversions
      incr inversions $step_inversions
      if { $kind == "port" } {
        if { [$object getName] != "test_scan_out\[$index\]" } {
          fail "chain $index ends on [$object getName]"
        }
        break
      }
      set name [$object getName]
      if { [dict exists $on_chain $name] } {
        fail "register $name is on chain [dict get $on_chain $name] and again on chain $index"
      }
      dict set on_chain $name $index
      lappend members $name

      # SDFH has only QN, so every register inverts
      set output [$object findITerm QN]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        fail "register $name has no QN net"
      }
      incr inversions
      set net [$output getNet]
    }
    set length [llength $members]
    set chains($index) $members
    puts $traced_file [format "chain %2d %6d registers %6d inversions" $index $length $inversions]
    foreach name $members {
      puts $traced_file "  $name"
    }
    lappend arguments "+length_$index=$length" "+invert_$index=[expr { $inversions % 2 }]"
    puts [format "Traced chain %2d %6d registers, %s output" $index $length \
      [expr { $inversions % 2 ? "inverted" : "true" }]]
  }
  close $traced_file

  set scan_registers 0
  set off_chain {}
  foreach inst [$block getInsts] {
    if { [is_scan_register $inst] } {
      incr scan_registers
      if { ![dict exists $on_chain [$inst getName]] } {
        lappend off_chain [$inst getName]
      }
    }
  }
  if { [llength $off_chain] > 0 } {
    fail "[llength $off_chain] scan registers are on no chain, first [lindex $off_chain 0]"
  }
  puts "Every one of $scan_registers scan registers is on a chain"

  # --------------------------------------------------------------------------
  # Chains against the stitching report
  # --------------------------------------------------------------------------

  set report $::env(SCAN_REPORT)
  if { ![file exists $report] } {
    fail "no chain report $report"
  }
  set report_file [open $report r]
  set reported_index -1
  while { [gets $report_file line] >= 0 } {
    if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+registers} $line -> reported_index domain count] } {
      set reported($reported_index) {}
      set reported_count($reported_index) $count
      set reported_domain($reported_index) $domain
    } elseif { [regexp {^\s+(\S.*)$} $line -> name] && $reported_index >= 0 } {
      lappend reported($reported_index) [string trimright $name]
    }
  }
  close $report_file

  if { [llength [array names reported]] != $chain_count } {
    fail "the report lists [llength [array names reported]] chains, not $chain_count"
  }
  for { set index 0 } { $index < $chain_count } { incr index } {
    set length [llength $chains($index)]
    if { $reported_count($index) != [llength $reported($index)] } {
      fail "the report's chain $index header says $reported_count($index) registers\
        but lists [llength $reported($index)]"
    }
    if { $length != $reported_count($index) } {
      fail "chain $index has $length registers in the database and $reported_count($index) in the report"
    }
    for { set position 0 } { $position < $length } { incr position } {
      if { [lindex $chains($index) $position] != [lindex $reported($index) $position] } {
        fail "chain $index differs from the report at position $position:\
          [lindex $chains($index) $position] against [lindex $reported($index) $position]"
      }
    }
    puts [format "Chain %2d %-8s %6d registers, as reported" $index $reported_domain($index) $length]
  }
  if { $reported_domain(10) != "dev_clk" } {
    fail "chain 10 is reported on $reported_domain(10), not dev_clk"
  }

  set arguments_file [open $out_dir/chains.args w]
  puts $arguments_file [join $arguments "\n"]
  close $arguments_file

  rename_clashing_instances
  write_verilog $out_dir/stitched.v
  puts "SCAN-NETLIST DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Shift cone of some chains
# ----------------------------------------------------------------------------

# The cone holds the chosen chains, their clocks and their scan enables. The
# functional data pins of their registers, and the functional enables of
# clock gates whose test enable is driven, are left open. A register that
# does not shift, or a gate that the scan enable does not open, then shows X.
proc open_in_shift { inst pin } {
  if { [is_scan_register $inst] } {
    return [expr { $pin == "D" }]
  }
  if { [string match ICG* [master_of $inst]] && $pin == "ENA" } {
    set test_net [[$inst findITerm SE] getNet]
    if { $test_net == "NULL" } {
      return 0
    }
    foreach iterm [$test_net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [master_of [$iterm getInst]]] } {
        return 0
      }
    }
    return 1
  }
  return 0
}

set selected $::env(SCAN_CHAINS)
set traced_file [open $out_dir/chains_traced.txt r]
set index -1
set seeds {}
while { [gets $traced_file line] >= 0 } {
  if { [regexp {^chain\s+(\d+)} $line -> index] } {
    continue
  }
  if { [lsearch -exact $selected $index] >= 0 } {
    set inst [$block findInst [string trim $line]]
    if { $inst == "NULL" } {
      fail "traced register [string trim $line] is not in the database"
    }
    lappend seeds $inst
  }
}
close $traced_file

set kept [dict create]
set opened {}
set pending {}

proc keep { inst } {
  global kept opened pending
  dict set kept [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [open_in_shift $inst [[$iterm getMTerm] getName]] } {
      lappend opened $iterm
    } else {
      lappend pending [$iterm getNet]
    }
  }
}

foreach inst $seeds {
  keep $inst
}
foreach index $selected {
  lappend pending [[$block findBTerm "test_scan_out\[$index\]"] getNet]
}

set seen_nets [dict create]
while { [llength $pending] > 0 } {
  set wave $pending
  set pending {}
  foreach net $wave {
    if { [dict exists $seen_nets [$net getName]] } {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && ![dict exists $kept [[$iterm getInst] getName]] } {
        keep [$iterm getInst]
      }
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if { ![dict exists $kept [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach iterm $opened {
  $iterm disconnect
}
puts "Shift cone of chains {$selected} keeps [dict size $kept] cells,\
  leaves out $removed and opens [llength $opened] pins"

rename_clashing_instances
write_verilog $::env(SCAN_NETLIST)
puts "SCAN-NETLIST DONE"
