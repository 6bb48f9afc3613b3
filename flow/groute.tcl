# Global routing

source flow/setup.tcl
source flow/limits.tcl
source flow/clock_nets.tcl
require_file $build/resized.odb
read_db $build/resized.odb
source $build/rules_session.tcl
set block [ord::get_db_block]

# Set the layers
# Signals use M2 to M7 and the clock trunk M5 and M6. The adjustment keeps
# a share of every layer's tracks for the detailed router's pin access.
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.30

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Route globally
set leaves [route_leaves_as_signals $block]
global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair with the routed parasitics
# The margins are those of the repair after the tree (flow/resize.tcl).
set slew_margin 8
set cap_margin 20
# Repairs re-route only the nets that they touch.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300
free_shift_paths
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
hold_shift_paths
# Hold buffers can load a net past the slew limit (one net of 117 loads
# reached 490 ps in run 11): repair the slew once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# repair_design judges the slow corner only, and left pins up to 327 ps at
# FF: size up their drivers against the limits of both corners.
size_up_drivers $slew_margin groute_slew
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/groute_congestion_repaired.rpt
global_connect

# Report timing at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

# Check antennas on the global routes
check_antennas

restore_leaves $leaves
save_stage grouted
