# Detailed placement

source flow/setup.tcl
require_file $build/chains.odb
read_db $build/chains.odb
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

# Stop on an unconstrained endpoint
# check_setup also covers inputs without a delay, unclocked registers and
# loops. Scan inputs drive nothing until the chains are stitched, so the
# check runs in the detailed step.
if {![sta::check_setup_cmd check_setup {-verbose}]} {
  error "place: check_setup is not clean"
}
puts "place: check_setup is clean"

# Buffer the ports and repair
# The test controls are free while the ports are buffered and the nets
# repaired: under case analysis, buffer_ports and repair_design skip them,
# and scan_en drives every scan flop. The port buffer is named, because the
# resizer's own choice was a delay cell (HB3xp67, 108 ps) on pix_out_valid.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Bound the setup repair
# An unbounded first pass over the 2,700 failing endpoints of the first
# netlist did not finish in 25 minutes, and the worst paths need pipelining,
# not sizing.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 200

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an unconnected supply pin
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals
}

estimate_parasitics -placement

# Report timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the cells
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set counts [dict create standard 0 slvt 0 macro 0 physical 0]
set areas [dict create standard 0.0 macro 0.0 physical 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } else {
    set kind standard
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set standard [dict get $counts standard]
puts "place: $standard standard cells, [dict get $counts physical] taps, [dict get $counts macro] macros"
puts [format "place: SLVT %.1f%% of standard cells" [expr {100.0 * [dict get $counts slvt] / $standard}]]
puts [format "place: utilization %.1f%% (cells, taps and macros over the core of %.0f um2)" \
  [expr {100.0 * ([dict get $areas standard] + [dict get $areas physical] + [dict get $areas macro]) / $core_area}] $core_area]

save_stage placed

# Draw the placed layout
# OpenROAD's save_image needs a display, so a small script draws the picture.
puts [exec openroad -python -exit scripts/draw_layout.py $build/placed.odb $build/placed.png 2>@1]
