# Layout picture of the top (openroad -gui, offscreen): the placed database
# with each unit in its own colour, or with PICTURE_ROUTED=1 the final one
# with its wires as well

set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
if {$routed} {
  read_db $::env(TOP_BUILD)/9_final.odb
  set image $::env(TOP_BUILD)/reports/final.png
} else {
  read_db $::env(TOP_BUILD)/6_place.odb
  set image $::env(TOP_BUILD)/reports/place.png
}
set block [ord::get_db_block]

if {!$routed} {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Single cells vanish at this scale, so each unit is shown in its own colour.
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] > 0} {
    dict set units [lindex [split $name /] 0] 1
  }
}
set colour 0
foreach unit [lsort [dict keys $units]] {
  select -type Inst -name "$unit/*" -highlight [expr {$colour % 8}]
  incr colour
}

# The image needs an explicit area: without one it is not written.
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1400 $image
