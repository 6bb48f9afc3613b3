# Clock trunk repair routing

source flow/setup.tcl
require_file $build/trunk_repair.odb
require_file $build/trunk_repair.txt
read_db $build/trunk_repair.odb
source $build/rules_session.tcl
source flow/trunk_route.tcl

# Route again the trunk nets that left their own pins' windows
# scripts/trunk_alone.py repair removed those nets' wires and fenced M1 to
# M4 outside their own pins' windows (holes kept around the other trunk
# nets' lower shapes); the other trunk nets keep their wires. With none to
# repair, the database passes through unchanged.
set in [open $build/trunk_repair.txt]
set nets [string trim [read $in]]
close $in
if {![string is integer -strict $nets]} {
  error "trunk_repair: cannot read the count '$nets' in $build/trunk_repair.txt"
}
puts "trunk_repair: $nets trunk nets to route again"
if {$nets > 0} {
  route_trunk trunk_repair $build/trunk_repair_drc.rpt
}

save_stage trunk_repaired
