# Clock trunk routing

source flow/setup.tcl
require_file $build/trunk_hidden.odb
read_db $build/trunk_hidden.odb
source $build/rules_session.tcl
source flow/trunk_route.tcl

# Route the trunk alone
# Every other net is special here and has no guides, so the router sees only
# the trunk, the grid and the cells' pins. scripts/trunk_alone.py has also
# blocked M1 to M4 in the whole core except within 0.5 um of the trunk's
# pins (the rules report's pin access), so the trunk runs on M5 and M6 from
# pin to pin; the blockages go before the main routing. Ten iterations: with
# two, trial D left 3 markers (a short through a window's split strip among
# them) that the main routing then repaired below M5; with ten, none.
# flow/trunk_repair.tcl then routes again, alone, any net that still left its
# own pins' windows, and the main routing keeps the trunk's wires.
route_trunk trunk $build/trunk_drc.rpt

save_stage trunk_routed
