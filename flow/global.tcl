# Global placement

source flow/setup.tcl
require_file $build/rules.odb
read_db $build/rules.odb
source $build/rules_session.tcl
set block [ord::get_db_block]

# Set the wire models
# The clock's estimate uses M5, the trunk's lower layer, in place of the
# platform's averaged 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_routing_layers -signal M2-M7 -clock M2-[lindex $clock_trunk_layers 1]

# Read the constraints
read_sdc constraints/func.sdc

# Place globally, driven by timing
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage global
