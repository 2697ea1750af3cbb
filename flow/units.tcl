# ============================================================================
# units.tcl : module of each instance, from the synthesized netlist
# ============================================================================

# Synthesis keeps every module instance as a module of its own, named
# TYPE$TOP.PATH. The flat database keeps PATH with / between levels.
proc read_unit_map { netlist top } {
  global unit_type
  array unset unit_type
  set unit_type() $top
  set file [open $netlist]
  while { [gets $file line] >= 0 } {
    if { [regexp "^module \\\\(\[A-Za-z0-9_\]+)\\\$$top\\.(\\S+) " $line -> type path] } {
      set unit_type($path) $type
    }
  }
  close $file
}

# Hierarchical path of an instance's parent, in the netlist's spelling
proc parent_path { inst_name } {
  set levels [split [string map {\\ {}} $inst_name] /]
  return [join [lrange $levels 0 end-1] .]
}

# Types of every module that holds the instance, outermost first
proc enclosing_types { inst_name } {
  global unit_type
  set types {}
  set levels [split [parent_path $inst_name] .]
  set path {}
  foreach level $levels {
    set path [expr { $path == {} ? $level : "$path.$level" }]
    if { [info exists unit_type($path)] } {
      lappend types $unit_type($path)
    }
  }
  return $types
}

# Innermost enclosing instance path of the given type, or empty
proc enclosing_path { inst_name type } {
  global unit_type
  set found {}
  set path {}
  foreach level [split [parent_path $inst_name] .] {
    set path [expr { $path == {} ? $level : "$path.$level" }]
    if { [info exists unit_type($path)] && $unit_type($path) == $type } {
      set found $path
    }
  }
  return $found
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# A synchronizer's first stage takes its data from outside the synchronizer:
# no register of the same synchronizer lies in the cone behind its D pin.
proc is_first_stage { inst } {
  set sync_path [enclosing_path [$inst getName] vws_sync]
  if { $sync_path == {} || ![is_register $inst] } {
    return 0
  }
  set pending [list [$inst findITerm D]]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      if { [lsearch -exact $seen $source] >= 0 \
        || [enclosing_path [$source getName] vws_sync] != $sync_path } {
        continue
      }
      lappend seen $source
      if { [is_register $source] } {
        return 0
      }
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          lappend pending $input
        }
      }
    }
  }
  return 1
}
