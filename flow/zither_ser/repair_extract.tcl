# zither_ser post-route repair: parasitics of a routed database, in a session that writes
# no database (extraction drops the router's patches from the one in memory)

source $::env(TOP_FLOW)/load.tcl
read_db $::env(REPAIR_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REPAIR_EXTRACT_SPEF)
