# Partition views for the top: abstract and one timing model per corner
# Each run loads one corner only, since with several loaded the fast model gets
# the slow clock-to-output and hides hold misses at the top.
source flow/common/platform.tcl
set_thread_count $::env(THREADS)

# The final database by default. CI, which stops at placement, takes views of
# the placed database into a folder of their own (VIEW_STAGE=placed).
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [expr {$stage eq "final" ? "$build/views" : "$build/views_placed"}]
set corner $::env(VIEW_CORNER)
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db [expr {$stage eq "final" ? "$build/final.odb" : "$build/6_place.odb"}]

# The SDC is read with the tree built, and without its driving cell, which the
# model would count into every arc (BANK_VIEWS).
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ser_bank_$corner -cell_name ser_bank $views/ser_bank_$corner.lib

# The abstract as written; make cuts its M5 supply straps at the top's M6
# pitch into ser_bank.lef (scripts/split_power_pins.py)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ser_bank_abstract.lef
}
