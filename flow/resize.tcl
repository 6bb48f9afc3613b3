# Timing repair after the clock tree

source flow/setup.tcl
require_file $build/cts.odb
read_db $build/cts.odb
source $build/rules_session.tcl
set block [ord::get_db_block]

# Set the wire models
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_routing_layers -signal M2-M7 -clock M2-[lindex $clock_trunk_layers 1]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Repair slew and capacitance on the signal nets
# The margins cover the fast corner and extraction, which the placement
# and global-route estimates miss: in run 12 the worst pin's slew read
# 311 ps at global route and 326 ps at FF from the extracted wires, and pin
# capacitance at FF exceeds SS by up to 14%.
set slew_margin 8
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 400
report_worst_slack -max -digits 1

# Repair hold at both corners, shift paths included
# The SRAM inputs need about 50 ps of hold at every corner.
free_shift_paths
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
hold_shift_paths

# Recover the setup that the hold buffers took
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 200

# Repair the slew that the timing repairs left
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

save_stage resized
