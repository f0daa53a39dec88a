# Layout picture of a routed partition (openroad -gui, offscreen): the final
# database with its wires, power hidden. With PICTURE_ECO=1 the gates that
# the ECO's patch adds (eco_cell*, its registers keep their RTL names) are
# highlighted.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(PICTURE_ECO)] && $::env(PICTURE_ECO)} {
  # The patch's gates are named eco_cell*; a database without them is an error
  set found 0
  foreach inst [$block getInsts] {
    if {[string match *eco_cell* [$inst getName]]} {
      incr found
    }
  }
  if {$found == 0} {
    puts stderr "picture: no eco_cell gate in [$block getName]"
    exit 1
  }
  select -type Inst -name "*eco_cell*" -highlight 0
  puts "picture: $found patch gates highlighted"
}

# The image needs an explicit area: without one it is not written.
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 600 $::env(PICTURE_OUT)
