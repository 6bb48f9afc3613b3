# Routing of the timing ECO
# Routes the nets that flow/eco.tcl changed, on its saved block. On the
# routed block the router can stop with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch; scripts/eco_route.sh then
# lists that pin in $build/eco_retry.txt and runs this stage again, which
# removes the wires of the listed pins' nets too.

source flow/setup.tcl
require_file $build/eco_placed.odb
require_file $build/eco_changes.txt
read_db $build/eco_placed.odb
source $build/rules_session.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]

# Remove the wires of the nets whose pins the router could not reach
set retried 0
if {[file exists $build/eco_retry.txt]} {
  set in [open $build/eco_retry.txt]
  foreach pin [split [string trim [read $in]] "\n"] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco_route: pin $pin has no net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route: wires of [$net getName] removed for $pin"
    incr retried
  }
  close $in
}

# Route the changed nets
# With nothing changed the routed block stands as it is. Six iterations: the
# markers that the main routing left stay whatever the ECO router does, and
# each iteration over them costs minutes.
set in [open $build/eco_changes.txt]
set changed [string trim [read $in]]
close $in
puts "eco_route: $changed changed nets, $retried nets for pin access"
if {$changed + $retried > 0} {
  detailed_route \
    -output_drc $build/eco_drc.rpt \
    -droute_end_iter 6 \
    -save_guide_updates \
    -verbose 1
}
check_antennas -report_file $build/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco_route: some nets have no detailed route"
}

save_stage eco
