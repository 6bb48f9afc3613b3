# Clock trunk fix on the routed block

source flow/setup.tcl
set round $::env(TRUNK_FIX_ROUND)
set input [dict get {trunk trunkfix_fenced others trunkfix_shown} $round]
set output [dict get {trunk trunkfix_trunk others trunkfix} $round]
require_file $build/$input.odb
require_file $build/trunkfix.txt
read_db $build/$input.odb
source $build/rules_session.tcl
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]

# Route the trunk nets, then the nets that were hidden around them
# scripts/trunk_fix.py removed the wires of the trunk nets that the later
# routing took below M5 and of the signal nets near their pins, hid the
# latter and fenced the region below M5 outside the trunk nets' own pins'
# windows. The first round routes the trunk nets alone there. The second,
# after trunk_alone.py show has removed the fence and given the hidden nets
# back, routes those. With no trunk net to fix, the routed block passes
# through unchanged.
set in [open $build/trunkfix.txt]
set nets [string trim [read $in]]
close $in
if {![string is integer -strict $nets]} {
  error "trunk_fix: cannot read the count '$nets' in $build/trunkfix.txt"
}
puts "trunk_fix: $round round, $nets trunk nets to fix"
if {$nets > 0} {
  detailed_route \
    -output_drc $build/trunkfix_${round}_drc.rpt \
    -droute_end_iter 6 \
    -save_guide_updates \
    -verbose 1
}
if {$round eq "others"} {
  check_antennas -report_file $build/trunkfix_antennas.rpt
  if {![design_is_routed]} {
    error "trunk_fix: some nets have no detailed route"
  }
}

save_stage $output
