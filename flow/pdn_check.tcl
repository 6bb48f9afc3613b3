# Power grid check

source flow/setup.tcl
require_file $build/pdn.odb
read_db $build/pdn.odb

# Check each supply's connectivity
# The check reads the saved grid in a run of its own, so that it runs beside
# the later stages, which do not need its result.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

# Record the pass
set report [open $build/pdn_check.txt.tmp w]
puts $report "pdn_check: VDD and VSS grids connected in $build/pdn.odb"
close $report
file rename -force $build/pdn_check.txt.tmp $build/pdn_check.txt
