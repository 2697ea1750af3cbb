# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH of the same drive
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/units.tcl
load_stage 2_4_pdn 0
read_unit_map $::env(FLOW_NETLIST) $design_name

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The flow's scan_replace crashes on this kit, so each flop is rebuilt: a
# scan twin takes its name and nets. SE and SI stay open until the chains
# are stitched after placement, which keeps the enable's fanout of some
# ten thousand pins out of timing-driven placement.
set kept_file [open $reports_dir/scan_swap.txt w]
array set count {swapped 0 vws_occ 0 vws_reset_sync 0 first_stage 0}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour] } {
    continue
  }

  set types [enclosing_types $name]
  set reason {}
  foreach type {vws_occ vws_reset_sync} {
    if { [lsearch -exact $types $type] >= 0 } {
      set reason $type
    }
  }
  if { $reason == {} && [is_first_stage $inst] } {
    set reason first_stage
  }
  if { $reason != {} } {
    incr count($reason)
    puts $kept_file "kept $reason $name"
    continue
  }

  set twin [$db findMaster SDFH$drive$flavour]
  if { $twin == "NULL" } {
    error "no scan twin for $master"
  }
  set scan [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr count(swapped)
}
close $kept_file
global_connect

puts [format "Scan swap %-16s %6d" "swapped" $count(swapped)]
foreach reason {vws_occ vws_reset_sync first_stage} {
  puts [format "Scan swap %-16s %6d kept" $reason $count($reason)]
}
if { $count(swapped) == 0 } {
  error "no flop was swapped"
}

write_stage 2_5_scan_swap
