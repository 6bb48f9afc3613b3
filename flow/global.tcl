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

# Hold the Wiener unit in channel 2 during global placement
# Placed freely, the unit's Newton-step stage was split across the third
# spectrum and inverse-transpose macros, and its M6 wires over that pair gave
# runs 13 and 14 their router markers (doc/floorplan.rst, "Marker window").
# An inclusive region keeps the unit's cells in the east part of channel 2,
# x 110.0 to 182.7 um and y 35.0 to 160.0 um, the box that routed with no
# marker in the trial (runs/window_trials.rst); a smaller box, x 120 to
# 182.7 and y 45 to 150 um, left the placer no room (GPL-0301). The region
# binds global placement only: it is removed before the database is saved,
# so detailed placement, repair and the clock tree see none.
require_file $build/cell_units.txt
set wiener_names [dict create]
set units_file [open $build/cell_units.txt]
while {[gets $units_file line] >= 0} {
  if {[llength $line] != 2} {
    error "global: cannot read line '$line' of $build/cell_units.txt"
  }
  if {[lindex $line 1] eq "u_wiener"} {
    dict set wiener_names [lindex $line 0] 1
  }
}
close $units_file
set dbu [$block getDefUnits]
set wiener_box {110.0 35.0 182.7 160.0}
lassign $wiener_box box_left box_bottom box_right box_top
set neighbours 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set bbox [$inst getBBox]
  if {[regexp {^u_fwd\.u_transpose\.} $name]} {
    incr neighbours
    if {[$bbox xMax] > $box_left * $dbu} {
      error "global: the Wiener region overlaps $name"
    }
  }
  if {[regexp {^u_spectrum\.} $name]} {
    incr neighbours
    if {[$bbox xMin] < $box_right * $dbu} {
      error "global: the Wiener region overlaps $name"
    }
  }
}
if {$neighbours != 8} {
  error "global: found $neighbours of the 8 forward-transpose and spectrum macros beside channel 2"
}
set region [odb::dbRegion_create $block wiener]
odb::dbBox_create $region {*}[lmap value $wiener_box {expr {int($value * $dbu)}}]
set group [odb::dbGroup_create $region wiener]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[dict exists $wiener_names $name]} {
    $group addInst $inst
    dict unset wiener_names $name
  }
}
if {[dict size $wiener_names]} {
  error "global: [dict size $wiener_names] Wiener cells of $build/cell_units.txt are not in the database, first [lindex [dict keys $wiener_names] 0]"
}
puts "global: [llength [$group getInsts]] Wiener cells in the region $wiener_box um"

# Free the supply pins during placement
# At every buffer that the placer's timing-driven points remove, the resizer
# invalidates the delays of every pin on VDD and VSS (about 100,000 each),
# which took 12 of the stage's 17 minutes. The pins are connected again
# afterwards in reverse, which restores each net's order of pins.
set supply_pins {}
foreach net_name {VDD VSS} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    lappend supply_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
  }
}
foreach pin $supply_pins {
  lassign $pin inst_name mterm_name net_name
  [[$block findInst $inst_name] findITerm $mterm_name] disconnect
}
puts "global: [llength $supply_pins] supply pins freed"

# Place globally, driven by timing
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Connect the supply pins of the remaining instances again
set connected 0
foreach pin [lreverse $supply_pins] {
  lassign $pin inst_name mterm_name net_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} {
    [$inst findITerm $mterm_name] connect [$block findNet $net_name]
    incr connected
  }
}
puts "global: $connected supply pins connected again"

# Remove the region
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
save_stage global
