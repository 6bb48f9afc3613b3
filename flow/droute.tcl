# Detailed routing

source flow/setup.tcl
require_file $build/trunk.odb
read_db $build/trunk.odb
source $build/rules_session.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]

# Route in detail
# The router follows the global guides, so the clock trunk stays on M5 and
# M6 apart from the via stacks down to its pins. Run 11 reached 13 markers by
# the 9th iteration and 12 after the 60th, half of the stage's 2.6 hours
# going to the last 50: the router stops after 25, and the ECO stage and the
# layout fixes deal with what is left.
detailed_route \
  -output_drc $build/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 25 \
  -save_guide_updates \
  -verbose 1

# Check antennas and connectivity
check_antennas -report_file $build/droute_antennas.rpt
global_connect
if {![design_is_routed]} {
  error "droute: some nets have no detailed route"
}

save_stage routed
