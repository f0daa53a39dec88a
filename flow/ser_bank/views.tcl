# Partition views for the top: abstract and one timing model per corner
# Each run loads one corner only, since with several loaded the fast model gets
# the slow clock-to-output and hides hold misses at the top.
source flow/common/platform.tcl
set_thread_count $::env(THREADS)

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build/6_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ser_bank_$corner -cell_name ser_bank $views/ser_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ser_bank.lef
}
