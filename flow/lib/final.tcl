# Final database, netlist, DEF and parasitics
source [file join [file dirname [info script]] open.tcl]

# The ECO of a later release names its own routed database
set final_in [expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "$build_dir/5_4_eco.odb"}]
read_db $final_in
check_placement -verbose

write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# Parasitics
# One nominal set of rules for every corner. Sign-off extracts its own at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Timing at the slow corner
read_corners slow
set ::clock_tree_built 1
read_mode_sdc func
read_spef $build_dir/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format summary -group_path_count 5 -endpoint_path_count 1 \
    > $build_dir/6_final.func.paths.rpt
