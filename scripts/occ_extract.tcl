# ============================================================================
# occ_extract.tcl : clock controller paths and their delays by corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl

set database   $::env(OCC_DB)
set out_dir    $::env(OCC_OUT)
set spef_file  [expr { [info exists ::env(OCC_SPEF)] ? $::env(OCC_SPEF) : "" }]
set domains    {core core_clk dev dev_clk}
set tb_ports   {core_clk dev_clk scan_clk test_mode test_scan_enable test_trigger core_rst_n dev_rst_n}
set path_limit 64

proc fail { message } {
  puts "OCC-EXTRACT FAIL: $message"
  exit 1
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction == "input" && [$iterm isInputSignal]) || ($direction == "output" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name { iterm } {
  return [[$iterm getMTerm] getName]
}

# STA names drop the escapes that the database keeps on bus brackets
proc find_sink_iterm { pin_path } {
  global block
  set inst_name [string map {[ \\[ ] \\]} [file dirname $pin_path]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    return "NULL"
  }
  return [$inst findITerm [file tail $pin_path]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------

if { ![file exists $database] } {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_clock_wiring
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && ([$net getWire] != "NULL" || [llength [$net getGuides]] > 0) } {
    set routed 1
    break
  }
}
if { $spef_file != "" } {
  if { ![file exists $spef_file] } {
    fail "no parasitics file $spef_file"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted ([file tail $spef_file])"
} elseif { $routed } {
  if { [catch { estimate_parasitics -global_routing } message] } {
    fail "global routing parasitics: $message"
  }
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "OCC-EXTRACT parasitics $parasitics"

# ----------------------------------------------------------------------------
# Controllers and their input cones
# ----------------------------------------------------------------------------

set kept [dict create]
set controller_cells [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(core|dev)_occ/} [$inst getName] -> domain] } {
    dict set kept [$inst getName] $inst
    dict set controller_cells [$inst getName] $domain
  }
}
foreach {domain clock} $domains {
  if { [llength [lsearch -all -regexp [dict keys $controller_cells] "^${domain}_occ/"]] == 0 } {
    fail "no cells of ${domain}_occ in the database"
  }
}

# Every net behind a controller input is traced back to a port. A register
# outside the controllers in that cone would make the stimulus meaningless.
set pending {}
dict for {name inst} $kept {
  foreach iterm [signal_iterms $inst input] {
    if { [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}
set seen_nets [dict create]
set used_ports [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [dict exists $seen_nets [$net getName]] } {
    continue
  }
  dict set seen_nets [$net getName] 1
  set port_found 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      dict set used_ports [$bterm getName] [$net getName]
      set port_found 1
    }
  }
  if { $port_found } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    fail "net [$net getName] in a controller's input cone has no driver"
  }
  set inst [$driver getInst]
  if { [dict exists $kept [$inst getName]] } {
    continue
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} [master_of $inst]] || [[$inst getMaster] isBlock] } {
    fail "[$inst getName] ([master_of $inst]) drives controller input net [$net getName]"
  }
  dict set kept [$inst getName] $inst
  foreach iterm [signal_iterms $inst input] {
    if { [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}
dict for {port net} $used_ports {
  if { [lsearch -exact $tb_ports $port] < 0 } {
    fail "port $port reaches a controller, the testbench does not drive it"
  }
}

# Controller outputs: the one net of each controller that leaves it
foreach {domain clock} $domains {
  set outputs {}
  dict for {name owner} $controller_cells {
    if { $owner != $domain } {
      continue
    }
    foreach iterm [signal_iterms [dict get $kept $name] output] {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![dict exists $controller_cells [[$load getInst] getName]] } {
          lappend outputs $iterm
          break
        }
      }
    }
  }
  if { [llength $outputs] != 1 } {
    fail "${domain}_occ has [llength $outputs] outputs leaving it, not one"
  }
  set output_iterm($domain) [lindex $outputs 0]
  set output_net($domain) [[lindex $outputs 0] getNet]
  puts "OCC-EXTRACT ${domain}_occ output [[[lindex $outputs 0] getInst] getName]/[pin_name [lindex $outputs 0]]\
    net [$output_net($domain) getName]"
}

# ----------------------------------------------------------------------------
# Sinks and their tree paths
# ----------------------------------------------------------------------------

# Earliest and latest register or macro clock pin of each domain at each
# corner, the controllers' own flip-flops left out
foreach corner {slow fast} {
  set arrivals($corner) [clock_arrivals $corner]
}
set ties {}
foreach {domain clock} $domains {
  set sinks($domain) {}
  foreach corner {slow fast} {
    if { ![dict exists $arrivals($corner) $clock] } {
      fail "no clock arrivals of $clock at the $corner corner"
    }
    set early_pin {}
    set late_pin {}
    dict for {pin time} [dict get $arrivals($corner) $clock] {
      if { [regexp {^(core|dev)_occ/} $pin] } {
        continue
      }
      if { $early_pin == {} || $time < $early_time } {
        set early_pin $pin
        set early_time $time
      }
      if { $late_pin == {} || $time > $late_time } {
        set late_pin $pin
        set late_time $time
      }
    }
    if { $early_pin == {} } {
      fail "no $clock sinks outside the controllers"
    }
    lappend sinks($domain) [list $early_pin "$corner-earliest" $early_time] [list $late_pin "$corner-latest" $late_time]
  }

  foreach sink $sinks($domain) {
    lassign $sink pin_path label time
    set iterm [find_sink_iterm $pin_path]
    if { $iterm == "NULL" } {
      fail "sink $pin_path is not in the database"
    }
    set net [$iterm getNet]
    set depth 0
    while { $net != $output_net($domain) } {
      set driver [net_driver $net]
      if { $driver == "NULL" || [incr depth] > $path_limit } {
        fail "sink $pin_path is not reached from ${domain}_occ"
      }
      set cell [$driver getInst]
      if { [dict exists $controller_cells [$cell getName]] } {
        fail "sink $pin_path is clocked from inside ${domain}_occ, not from its output"
      }
      dict set kept [$cell getName] $cell
      set inputs [signal_iterms $cell input]
      if { [string match ICG* [master_of $cell]] } {
        # Clock gates on the path are held open, the clock pin carries on
        foreach input $inputs {
          switch [pin_name $input] {
            CLK     { set clock_input $input }
            ENA     { lappend ties [list [$cell getName] ENA 1] }
            default { lappend ties [list [$cell getName] [pin_name $input] 0] }
          }
        }
      } elseif { [llength $inputs] == 1 } {
        set clock_input [lindex $inputs 0]
      } else {
        fail "[$cell getName] ([master_of $cell]) on the clock path of $pin_path is neither a buffer nor a clock gate"
      }
      set net [$clock_input getNet]
    }
    puts [format "OCC-EXTRACT %s sink %-14s %8.1f ps %2d cells  %s" $domain $label $time $depth $pin_path]
  }
}

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set tied [dict create]
foreach tie $ties {
  dict set tied "[lindex $tie 0]/[lindex $tie 1]" [lindex $tie 2]
}

set cells_file [open $out_dir/occ_cells.txt w]
set masters [dict create]
dict for {name inst} $kept {
  set master [master_of $inst]
  dict set masters $master 1
  puts $cells_file "cell $name $master"
  foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
    set pin [pin_name $iterm]
    set direction [expr { [$iterm isOutputSignal] ? "output" : "input" }]
    if { [dict exists $tied $name/$pin] } {
      puts $cells_file "pin $name $pin $direction const [dict get $tied $name/$pin]"
    } elseif { [$iterm getNet] == "NULL" } {
      puts $cells_file "pin $name $pin $direction open -"
    } else {
      puts $cells_file "pin $name $pin $direction net [[$iterm getNet] getName]"
    }
  }
}

# Liberty function of every combinational output
dict for {master unused} $masters {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  if { $lib_cell == {} } {
    fail "no Liberty cell for $master"
  }
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if { [get_property $lib_pin direction] == "output" } {
      puts $cells_file "function $master [get_name $lib_pin] [$lib_pin function]"
    }
  }
}

dict for {port net} $used_ports {
  puts $cells_file "port $port $net"
}
foreach {domain clock} $domains {
  puts $cells_file "probe ${domain}_out output [[$output_iterm($domain) getInst] getName] [pin_name $output_iterm($domain)]\
    [$output_net($domain) getName]"
  set index 0
  foreach sink $sinks($domain) {
    lassign $sink pin_path label time
    set iterm [find_sink_iterm $pin_path]
    puts $cells_file "probe ${domain}_sink$index $label [[$iterm getInst] getName] [file tail $pin_path] [[$iterm getNet] getName]"
    incr index
  }
}
puts $cells_file "parasitics $parasitics"
close $cells_file
puts "OCC-EXTRACT [dict size $kept] cells kept, [llength $ties] clock gate pins tied open"

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  write_sdf -corner $corner -digits 3 -no_timestamp -no_version $out_dir/$corner.sdf
}
puts "OCC-EXTRACT DONE"
