# ============================================================================
# handoff.tcl : hand-off views of the final block
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set view        $::env(HANDOFF_VIEW)
set out_dir     $::env(HANDOFF_DIR)
set log_dir     $out_dir/logs
set final_dir   $::env(FLOW_DB)
set constraints [file normalize $::env(FLOW_DIR)/../constraints]
set design      sandpiper_vws
file mkdir $log_dir

# Libraries of each corner, named as in the views
proc read_corner_libs { corner { sta_corner "" } } {
  set variable [dict get { ss SLOW_LIB_FILES ff FAST_LIB_FILES } $corner]
  set read_files {}
  foreach lib_file $::env($variable) {
    if { [lsearch -exact $read_files $lib_file] < 0 } {
      if { $sta_corner == "" } {
        read_liberty $lib_file
      } else {
        read_liberty -corner $sta_corner $lib_file
      }
      lappend read_files $lib_file
    }
  }
}

# Writes the text to the view's file with a first line naming its generator
proc write_view { file_name header text } {
  set channel [open $file_name.partial w]
  puts $channel $header
  puts -nonewline $channel $text
  close $channel
  file rename -force $file_name.partial $file_name
}

proc read_text { file_name } {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# write_abstract_lef bloats each layer only to the shapes on it, which leaves
# strips along the block's edges open and adds the implant layers. The
# obstructions are replaced by the whole outline on every routing layer from
# M1 to M7, over the pins as in the kit's macros.
if { $view == "lef" } {
  read_db $final_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $log_dir/abstract.lef

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [format "%g %g %g %g" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= 1 && $level <= 7 } {
      append obstructions "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
    }
  }
  append obstructions "  END\n"

  set text [read_text $log_dir/abstract.lef]
  if { ![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] } {
    error "no obstructions in the abstract written by write_abstract_lef"
  }
  write_view $out_dir/$design.lef "# $design.lef : written by flow/handoff.tcl with write_abstract_lef" $text
  exit
}

# ----------------------------------------------------------------------------
# Parasitics per corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners take its model 0
if { $view == "spef" } {
  set corner $::env(HANDOFF_CORNER)
  read_db $final_dir/6_final.odb
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/${design}_$corner.spef.partial
  file rename -force $out_dir/${design}_$corner.spef.partial $out_dir/${design}_$corner.spef
  exit
}

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------

# Fill, taps and decaps have no signal pin. Tie cells drive nets and stay.
if { $view == "netlist" } {
  read_db $final_dir/6_final.odb
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm }
      }]
      if { [llength $signals] == 0 } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/${design}_sim.v
  exit
}

# ----------------------------------------------------------------------------
# Constraints per mode
# ----------------------------------------------------------------------------

# The mode's SDC is copied with every file that it sources, comments and
# reasons included, while each command runs in this session. The port budgets
# are resolved here: each call of at_mean_arrival, from the sign-off
# installation, becomes the reference register that it picks on the built
# tree with both corners loaded.
proc inline_sdc { file_name keep_banner } {
  global sdc_text
  set lines [split [string trimright [read_text $file_name]] \n]
  if { !$keep_banner } {
    set lines [lrange $lines 3 end]
  }
  set pending {}
  set command {}
  foreach line $lines {
    if { $command == {} && [regexp {^\s*(#.*)?$} $line] } {
      lappend pending $line
      if { [string trim $line] == {} } {
        append sdc_text [join $pending \n] \n
        set pending {}
      }
      continue
    }
    append command $line \n
    if { ![info complete $command] } {
      continue
    }
    set text [string trimright $command]
    set command {}

    if { [regexp {^set constraints } $text] } {
      set pending {}
      continue
    }
    # The sign-off installation is read but not copied, and the comment above
    # it stays with the command that follows
    if { [regexp {^source (\S+)$} $text -> argument] } {
      set path [file normalize [uplevel #0 [list subst $argument]]]
      if { [file dirname $path] != $::constraints } {
        uplevel #0 [list source $path]
        append sdc_text "# The tree is built, so every clock is propagated\n"
        append sdc_text "set_propagated_clock \[all_clocks\]\n\n"
        uplevel #0 {set_propagated_clock [all_clocks]}
        continue
      }
    }
    foreach comment $pending {
      append sdc_text $comment \n
    }
    set pending {}

    if { [regexp {^source (\S+)$} $text -> argument] } {
      append sdc_text \n
      inline_sdc [file normalize [uplevel #0 [list subst $argument]]] 1
      append sdc_text \n\n
    } elseif { [regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $text -> variable clock] } {
      set words [uplevel #0 [list at_mean_arrival $clock]]
      set pin_name [get_full_name [lindex $words 3]]
      set means [lmap corner {ss ff} {
        format "%.1f ps at %s" [mean_clock_arrival $clock $corner] [string toupper $corner]
      }]
      set resolved "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
      append sdc_text "# Budgets on $clock count from its arrival at this register, the one\n"
      append sdc_text "# nearest the mean of its registers ([join $means {, }])\n"
      append sdc_text $resolved \n\n
      uplevel #0 $resolved
    } else {
      append sdc_text $text \n
      uplevel #0 $text
    }
  }
  foreach comment $pending {
    append sdc_text $comment \n
  }
}

if { $view == "sdc" } {
  set mode $::env(HANDOFF_MODE)
  define_corners ss ff
  foreach corner { ss ff } {
    read_corner_libs $corner $corner
  }
  read_db $final_dir/6_final.odb
  foreach corner { ss ff } {
    read_spef -corner $corner $out_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1

  set mode_sdc $constraints/$mode.sdc
  regexp {^# \S+ : (.*)$} [lindex [split [read_text $mode_sdc] \n] 1] -> description
  set sdc_text {}
  # OpenSTA looks for the SDC line of each exception among the Tcl frames,
  # and the frame of tee breaks that search, so the log is captured here
  utl::teeStringBegin
  set failed [catch { inline_sdc $mode_sdc 0 } message]
  set sdc_log [utl::teeStringEnd]
  if { $failed } {
    error $message
  }
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log]
  if { $misses > 0 } {
    error "$misses constraints of $mode.sdc match nothing"
  }

  set rule "# [string repeat = 76]"
  set header [join [list $rule "# ${design}_$mode.sdc : $description" $rule \
    "# Written by flow/handoff.tcl from the block's constraints and final database" {} \
    "# Times are in ps and capacitances in fF, the units of the kit's Liberty." {}] \n]
  regsub -all {\n{3,}} [string trim $sdc_text] "\n\n" sdc_text
  write_view $out_dir/${design}_$mode.sdc $header "$sdc_text\n"
  exit
}

# ----------------------------------------------------------------------------
# Timing model per mode and corner
# ----------------------------------------------------------------------------

# Check value of an input at its port, from the clock's edge there, as the
# block's own timing gives it with derates
proc derated_check { port_name clock type edge value_name } {
  upvar 1 $value_name value
  set delay [expr { $type == "setup_rising" ? "max" : "min" }]
  set pin [sta::get_port_pin [get_ports $port_name]]
  set arrival [get_property $pin arrival_${delay}_$edge]
  set slack [get_property $pin slack_${delay}_$edge]

  # The port's own arrival reads infinite on a few inputs, so those take
  # their worst path instead
  if { abs($arrival) > 1e6 } {
    set ends [find_timing_paths -${edge}_from [get_ports $port_name] -path_delay $delay]
    if { [llength $ends] != 1 } {
      return 0
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
    set slack [get_property [lindex $ends 0] slack]
  }
  if { abs($slack) > 1e6 } {
    return 0
  }
  if { $delay == "max" } {
    set value [expr { [get_property [get_clocks $clock] period] - $arrival - $slack }]
  } else {
    set value [expr { $arrival - $slack }]
  }
  return 1
}

# write_timing_model lists the timing groups of a pin in an order that
# changes from one session to the next. Each run of groups is sorted by
# related pin, type, sense and text, so that two builds compare equal.
proc sort_timing_groups { lines } {
  set sorted {}
  set groups {}
  set depth 0
  foreach line $lines {
    if { $depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
      set group {}
    } elseif { $depth == 0 } {
      # lsort is stable, so the keys are sorted from the last to the first
      foreach index { 3 2 1 0 } {
        set groups [lsort -index $index $groups]
      }
      foreach record $groups {
        lappend sorted {*}[split [lindex $record 3] \n]
      }
      lappend sorted $line
      set groups {}
      continue
    }

    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      set text [join $group \n]
      set related {}
      set type {}
      set sense {}
      regexp {related_pin : "([^"]*)"} $text -> related
      regexp {timing_type : (\w+);} $text -> type
      regexp {timing_sense : (\w+);} $text -> sense
      lappend groups [list $related $type $sense $text]
    }
  }
  if { $depth != 0 || [llength $groups] > 0 } {
    error "the timing model ends inside its timing groups"
  }
  return $sorted
}

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
# write_timing_model counts a port's driving cell into every arc, so the
# model is written from the mode's SDC without set_driving_cell.
if { $view == "lib" } {
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set name   ${design}_${mode}_$corner
  read_corner_libs $corner
  read_db $final_dir/6_final.odb

  set model_sdc $log_dir/${name}_model.sdc
  set text [read_text $out_dir/${design}_$mode.sdc]
  if { [regsub -all -line {^set_driving_cell .*$} $text {# set_driving_cell left out for the timing model} text] == 0 } {
    error "no set_driving_cell in ${design}_$mode.sdc"
  }
  write_view $model_sdc "# Constraints of the $mode timing model" $text
  tee -variable sdc_log [list read_sdc $model_sdc]
  if { [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log] > 0 } {
    error "constraints of the $mode timing model match nothing"
  }
  read_spef $out_dir/${design}_$corner.spef
  write_timing_model -library_name $name -cell_name $design $log_dir/$name.lib

  # Arcs of each pin
  set model_text [read_text $log_dir/$name.lib]
  set arcs {}
  set pin {}
  foreach line [split $model_text \n] {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {related_pin : "(\S+)"} $line -> related
    if { [regexp {timing_type : (\S+);} $line -> type] } {
      dict lappend arcs $pin [list $related $type]
    }
  }

  # write_timing_model gives each setup and hold check at nominal delays and
  # leaves out the derates, which made the top read the inputs about 20 ps
  # better than the block did. The checks of every input with one setup and
  # one hold arc take the derated values of the block's own timing instead,
  # from the clock's edge at the port. Resets and other inputs keep theirs.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  set checks {}
  dict for { pin pin_arcs } $arcs {
    lassign [lindex $pin_arcs 0] related
    if { [lsort $pin_arcs] != [list [list $related hold_rising] [list $related setup_rising]] } {
      continue
    }
    foreach type { setup_rising hold_rising } {
      foreach edge { rise fall } {
        if { [derated_check $pin $related $type $edge value] } {
          dict set checks $pin $type $edge $value
        }
      }
    }
  }

  # An output arc holds the latest path only, so the top read output hold up
  # to 33 ps better than the block did, and OpenSTA keeps only one of two
  # unconditional arcs between the same pins. A second model therefore holds
  # the earliest paths, to be read with read_liberty -min: each output arc is
  # shifted by the nominal gap between the port's earliest and latest arrival.
  unset_timing_derate
  set gaps {}
  dict for { pin pin_arcs } $arcs {
    if { [llength $pin_arcs] != 1 || [lindex $pin_arcs 0 1] != "rising_edge" } {
      continue
    }
    set port_pin [sta::get_port_pin [get_ports $pin]]
    foreach edge { rise fall } {
      set gap [expr { [get_property $port_pin arrival_max_$edge] - [get_property $port_pin arrival_min_$edge] }]
      if { $gap >= 0 && $gap < 1e6 } {
        dict set gaps $pin $edge $gap
      }
    }
  }

  set lines {}
  set min_lines {}
  set largest 0.0
  set type {}
  set edge {}
  set delay_edge {}
  foreach line [split $model_text \n] {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {timing_type : (\S+);} $line -> type
    regexp {(rise|fall)_constraint\(scalar\)} $line -> edge
    if { ![regexp {cell_(rise|fall)\(} $line -> delay_edge] && [regexp {_transition\(|timing\(\)} $line] } {
      set delay_edge {}
    }
    if { [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head old tail]
         && [dict exists $checks $pin $type $edge] } {
      set new [dict get $checks $pin $type $edge]
      set largest [expr { max($largest, abs($new - $old)) }]
      set line [format "%s%.5f%s" $head $new $tail]
    }
    lappend lines $line

    if { $type == "rising_edge" && $delay_edge != {} && [dict exists $gaps $pin $delay_edge]
         && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] } {
      set shifted [lmap value [split $values ,] {
        format %.5f [expr { $value - [dict get $gaps $pin $delay_edge] }]
      }]
      set line "$head[join $shifted ,]$tail"
    }
    lappend min_lines $line
  }
  puts [format "Input checks moved by up to %.1f ps to their derated values" $largest]

  write_view $out_dir/$name.lib "/* $name.lib : written by flow/handoff.tcl with write_timing_model */" \
    [join [sort_timing_groups $lines] \n]
  set min_text [join [sort_timing_groups $min_lines] \n]
  regsub {library \(\S+\)} $min_text "library (${name}_min)" min_text
  write_view $out_dir/${name}_min.lib \
    "/* ${name}_min.lib : written by flow/handoff.tcl with write_timing_model, earliest paths */" $min_text
  exit
}

error "unknown hand-off view $view"
