# Parasitic extraction and timing report

source flow/setup.tcl
set name $::env(EXTRACT_STAGE)
require_file $build/$name.odb
read_db $build/$name.odb

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extract and write the parasitics
# The extraction drops the router's patches from the database in memory, so
# this session never writes the database back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
puts "extract: wrote $build/$name.spef"

# Report timing at both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
