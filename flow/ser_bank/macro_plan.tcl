# Bank macros by role, and their two columns

# Both columns face their pins to the logic between them. The west column is
# mirrored so that its pins, on the macros' west edge, face east.
set west_column {count_a count_b record_buffer}
set east_column {list_0 list_1 remap_slice}
set west_orient MY
set east_orient R0
set macro_halo 2.16

# Macro bottoms go on a 2.16 um grid, which is both a row (0.27 um) and an M4
# track (0.048 um) boundary, so the macro pins sit on tracks and the rows beside
# a macro stay whole. A column hangs from the top of the core.
set macro_grid 2.16

proc column_bottoms {heights top} {
  global macro_grid
  set bottoms {}
  foreach height $heights {
    set top [expr {$macro_grid * floor(($top - $height) / $macro_grid + 1e-6)}]
    lappend bottoms $top
  }
  return $bottoms
}

# Roles by master and hierarchy
# Two macros of one role group are told apart by the order of their names
# (count RAM A before B, list RAM 0 before 1).
proc bank_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- "$master $name" {
      "fakeram_256x64 *" { dict lappend found record_buffer $inst }
      "fakeram7_256x32 *" { dict lappend found list $inst }
      "fakeregfile_64x64 *remap*" -
      "fakeregfile_64x64 *slice*" { dict lappend found remap_slice $inst }
      "fakeregfile_64x64 *count*" { dict lappend found count $inst }
      default {
        if {[$inst isBlock]} {
          error "macro $name ($master) has no role"
        }
      }
    }
  }
  set roles {}
  foreach {group size names} {
    record_buffer 1 {record_buffer}
    list 2 {list_0 list_1}
    remap_slice 1 {remap_slice}
    count 2 {count_a count_b}
  } {
    set insts [expr {[dict exists $found $group] ? [dict get $found $group] : {}}]
    if {[llength $insts] != $size} {
      error "expected $size macros for $group, found [llength $insts]"
    }
    set insts [lsort -command compare_inst_names $insts]
    foreach role $names inst $insts {
      dict set roles $role $inst
    }
  }
  return $roles
}

proc compare_inst_names {first second} {
  string compare [$first getName] [$second getName]
}
