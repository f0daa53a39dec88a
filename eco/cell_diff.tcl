# Cells that the ECO adds to ser_bank, from the synthesis reports of both revisions
# Usage: tclsh eco/cell_diff.tcl BASE_REPORTS ECO_REPORTS LIMIT

lassign $argv base_dir eco_dir limit

# Leaf cells by type over the whole partition, from the hierarchy total of stat
proc cell_types {dir} {
  set handle [open $dir/synth_stat.rpt]
  set text [read $handle]
  close $handle
  set counts [dict create]
  set total [string first "=== design hierarchy ===" $text]
  if {$total < 0} {
    error "$dir/synth_stat.rpt has no design hierarchy"
  }
  foreach line [split [string range $text $total end] "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count type]} {
      dict incr counts $type $count
    }
  }
  return $counts
}

# Cells by unit, from the synthesis unit table
proc unit_cells {dir} {
  set handle [open $dir/synth_cells.rpt]
  set units [dict create]
  set in_table 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^unit\s+cells} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^(\S+)\s+(\d+)$} $line -> unit count]} {
      dict set units $unit $count
    }
  }
  close $handle
  return $units
}

proc is_flop {type} {
  return [string match DFF* $type]
}

set base [cell_types $base_dir]
set eco [cell_types $eco_dir]

# Per type, with the threshold flavour folded in
set types [dict create]
foreach revision {base eco} {
  dict for {type count} [set $revision] {
    regsub {_ASAP7_75t_\S+$} $type {} kind
    dict update types $kind entry {
      if {![info exists entry]} {
        set entry {0 0}
      }
      set index [expr {$revision eq "base" ? 0 : 1}]
      lset entry $index [expr {[lindex $entry $index] + $count}]
    }
  }
}

set added 0
set removed 0
set base_total 0
set eco_total 0
set base_flops 0
set eco_flops 0
puts [format "%-12s %8s %8s %8s" type base eco change]
foreach kind [lsort [dict keys $types]] {
  lassign [dict get $types $kind] before after
  set change [expr {$after - $before}]
  incr base_total $before
  incr eco_total $after
  if {[is_flop $kind]} {
    incr base_flops $before
    incr eco_flops $after
  }
  if {$change > 0} {
    incr added $change
  } else {
    incr removed [expr {-$change}]
  }
  if {$change != 0} {
    puts [format "%-12s %8d %8d %+8d" $kind $before $after $change]
  }
}
puts [format "%-12s %8d %8d %+8d" total $base_total $eco_total [expr {$eco_total - $base_total}]]
puts [format "%-12s %8d %8d %+8d" flops $base_flops $eco_flops [expr {$eco_flops - $base_flops}]]
puts ""

set base_units [unit_cells $base_dir]
set eco_units [unit_cells $eco_dir]
puts [format "%-12s %8s %8s %8s" unit base eco change]
foreach unit [lsort [dict keys $eco_units]] {
  set before [expr {[dict exists $base_units $unit] ? [dict get $base_units $unit] : 0}]
  set after [dict get $eco_units $unit]
  puts [format "%-12s %8d %8d %+8d" $unit $before $after [expr {$after - $before}]]
}
puts ""

# Types that grew count as added cells, whatever shrank elsewhere.
puts "cells added (sum over the types that grew): $added"
puts "cells removed (sum over the types that shrank): $removed"
puts "limit for cells added or moved: $limit"
if {$added > $limit} {
  puts "ECO COUNT FAIL: $added cells added, over the limit by [expr {$added - $limit}]"
  exit 1
}
puts "ECO COUNT PASS"
