# SLVT share of a final database's standard cells; exits 1 on a miss
#
# SLVT_DB is the database. For a top, SLVT_BLOCK_DB names the partition's
# database, whose cells count once for each instance of it, so that the
# share of the whole unit is judged beside the top's own.

set max_slvt_share 35.0

# Count standard cells by flavour, physical-only cells aside
proc flavor_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts block:[$master getName]
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr counts other
      continue
    }
    dict incr counts $flavor
  }
  return $counts
}

proc cell_total {counts} {
  set total 0
  foreach flavor {R L SL other} {
    if {[dict exists $counts $flavor]} {
      incr total [dict get $counts $flavor]
    }
  }
  return $total
}

proc slvt_count {counts} {
  return [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
}

set failures 0
proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc judge {name counts} {
  global max_slvt_share
  set total [cell_total $counts]
  set slvt [slvt_count $counts]
  set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
  set flavors {}
  foreach flavor {R L SL other} {
    if {[dict exists $counts $flavor]} {
      lappend flavors "$flavor [dict get $counts $flavor]"
    }
  }
  result slvt [expr {$total > 0 && $share <= $max_slvt_share && ![dict exists $counts other]}] \
    [format "%s %.1f%% of %d cells (%s), at most %.0f%%" $name $share $total [join $flavors {, }] $max_slvt_share]
}

# Inputs
set files [list $::env(SLVT_DB)]
if {[info exists ::env(SLVT_BLOCK_DB)]} {
  lappend files $::env(SLVT_BLOCK_DB)
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# The partition first, in a database of its own
set block_counts {}
if {[info exists ::env(SLVT_BLOCK_DB)]} {
  set block_db [odb::dbDatabase_create]
  odb::read_db $block_db $::env(SLVT_BLOCK_DB)
  set block_design [[$block_db getChip] getBlock]
  set block_name [$block_design getName]
  set block_counts [flavor_counts $block_design]
  judge $block_name $block_counts
}

read_db $::env(SLVT_DB)
set block [ord::get_db_block]
set counts [flavor_counts $block]
judge [$block getName] $counts

# The whole unit, each partition instance with the partition's cells; other
# blocks are the SRAM macros
set instances 0
if {[info exists block_name] && [dict exists $counts block:$block_name]} {
  set instances [dict get $counts block:$block_name]
}
if {$instances} {
  set unit {}
  foreach flavor {R L SL other} {
    set own [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    set inside [expr {[dict exists $block_counts $flavor] ? [dict get $block_counts $flavor] : 0}]
    if {$own + $instances * $inside} {
      dict set unit $flavor [expr {$own + $instances * $inside}]
    }
  }
  judge "[$block getName] with $instances x $block_name" $unit
} elseif {[info exists block_name]} {
  result slvt 0 "[$block getName] holds no instance of $block_name"
}

if {$failures} {
  puts "check_slvt: $failures targets missed"
  exit 1
}
puts "check_slvt: all targets met"
exit 0
