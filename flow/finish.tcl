# Finishing

source flow/setup.tcl
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set input $build/trunkfix.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(FINISH_INPUT)
}
require_file $input
read_db $input
set block [ord::get_db_block]

# Fill the rows
# Only the plain fillers go in. Decap cells placed after routing can break
# M1 spacing to the router's wires, so they belong before detailed routing.
# The placer picks each gap's threshold voltage from its neighbours.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters

# Connect the supplies
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals
}

# Check the placement
check_placement -verbose

# Count the cells
set counts [dict create logic 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } else {
    dict incr counts logic
  }
}
puts "finish: [dict get $counts logic] standard cells, [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts fill] fillers"

# Write the database and the DEF
# Both are written before any extraction, which drops the router's patches.
save_stage final
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
puts "saved $build/final.def"

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v.tmp
file rename -force $build/final.v.tmp $build/final.v
puts "saved $build/final.v"
