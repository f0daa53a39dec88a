# A spoiled copy of the placed bank, for the floorplan check to reject
source flow/ser_bank/macro_plan.tcl

set build $::env(BUILD_DIR)
read_db $build/6_place.odb
set block [ord::get_db_block]

# Remap slice moved 5 um off the east edge
set slice [dict get [bank_macros] remap_slice]
set box [$slice getBBox]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[$box xMin] - 5000}] [$box yMin]
$slice setPlacementStatus FIRM

# Routing allowed up to M6
$block setMaxRoutingLayer [[[$block getTech] findLayer M6] getRoutingLevel]

write_db $build/bad/6_place.odb
