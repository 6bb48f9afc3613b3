# Timing ECO on the routed block

source flow/setup.tcl
source flow/limits.tcl
require_file $build/routed.odb
read_db $build/routed.odb
source $build/rules_session.tcl
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock [join $clock_trunk_layers -]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Read the routed parasitics
# They come from a session of their own, because extraction drops the
# router's patches from the database that this stage writes back.
require_file $build/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record every net's pins, their places and their cells' layouts
# A cell stands in a net's record by its layout (size, pin shapes and
# obstructions), not by its name: a threshold-voltage swap keeps the layout,
# so its nets keep their wires. Trial C's ECO rerouted three nets, a 30-pin
# one among them, of a gate that it had only swapped to SLVT; rerouting a
# net whose pins did not move only risks new detours.
set ::footprints [dict create]
proc master_footprint {master} {
  set name [$master getName]
  if {[dict exists $::footprints $name]} {
    return [dict get $::footprints $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[$mterm getName]:[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      }
    }
  }
  # Obstructions count on the routing and cut layers only: the flavours of
  # one cell differ in their threshold-voltage implant shapes alone.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes "obs:[$layer getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
  dict set ::footprints $name $shapes
  return $shapes
}
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]" [master_footprint [$inst getMaster]]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
proc inst_place {inst} {
  return "[[$inst getMaster] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
}
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [inst_place $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold with the scan paths
# Setup is repaired to a margin of 5 ps: in trial C the repair's own estimate
# read +2.2 ps after its one threshold-voltage swap, and the routed and
# extracted block read -1.0 ps on a neighbouring branch of the same net
# (3.2 ps apart), so a repair to 0 ps does not hold once routed.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200
free_shift_paths
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5

# Delay the scan inputs at their chains' first flops
# A scan_in port's minimum delay is 0 at the clock's mean arrival, so its
# hold slack at the chain's first flop rests on how late the routed tree
# clocks that flop. Sign-off read one such path at -1.8 ps at FF, 7 ps under
# the repair's estimate, and the shift paths have microseconds of setup
# slack, so each first flop with less than 20 ps of hold slack at FF gets a
# delay cell ahead of its scan input.
foreach port [get_ports {scan_in[*]}] {
  foreach path_end [find_timing_paths -from $port -path_delay min -corner fast] {
    set slack [get_property $path_end slack]
    if {$slack < 20} {
      set pin [get_property $path_end endpoint]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_in_delay -net_name scan_in_delay
      puts "eco: delay cell ahead of [get_full_name $pin] for [get_full_name $port], [format %.1f $slack] ps of hold slack at FF"
    }
  }
}
hold_shift_paths

# Size up the drivers of pins over the limits
# repair_design stops on the routed block (RSZ-0074, a net whose global
# route reaches 1 of its 9 pins). The routed parasitics equal sign-off's,
# so a slew margin of 2% only covers the ECO's own new wires.
size_up_drivers 2 eco_slew

# Legalize only what changed
# Cells that the repair neither added nor resized keep their places, so
# their wires stay; new and resized cells move to free sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free or fixed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that the repair added, resized or moved
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [inst_place $inst]} {
    lappend changed_insts $inst
  }
}
puts "eco: [llength $changed_insts] cells added, resized or moved"
foreach inst $changed_insts {
  puts "eco: changed [$inst getName] [[$inst getMaster] getName]"
}

# Remove the wires of every changed net
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental
global_connect

# Save the repaired block for the routing stage
set out [open $build/eco_changes.txt w]
puts $out $changed
close $out
save_stage eco_placed
