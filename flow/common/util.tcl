# Procedures shared by the stages of both levels

source flow/common/platform.tcl

set_thread_count $::env(THREADS)

proc load_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  # Macros have a typical view only, which serves both corners.
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {database sdc} {
  load_views
  read_db $database
  read_constraints $sdc
  source $::platform_dir/setRC.tcl
}

# SDC with every object query required to match
# OpenSTA only warns when a name matches nothing. Its queries, global and in the
# sta namespace, are wrapped while the file is read, so a stale name stops the
# stage.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach space {:: ::sta::} {
    foreach query $queries {
      rename $space$query ${space}loose_$query
      proc $space$query {args} "::strict_query ${space}loose_$query $query \$args"
    }
  }
  set failed [catch {read_sdc $sdc} message]
  foreach space {:: ::sta::} {
    foreach query $queries {
      rename $space$query {}
      rename ${space}loose_$query $space$query
    }
  }
  if {$failed} {
    error $message
  }
}

# Each pattern of the query must match on its own.
proc strict_query {loose query arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [$loose {*}$options $pattern]]} {
        error "SDC: $query $pattern matches nothing"
      }
    }
  }
  return [$loose {*}$arguments]
}

proc require_constrained {report} {
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "check_setup found problems, see $report"
  }
}

# Every supply pin on its net
proc check_supply_pins {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not connected"
  }
}

# Macros inside the core, on the site grid and clear of each other's halos
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

proc write_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}
