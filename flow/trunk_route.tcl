# Detailed routing of the clock trunk alone, shared by the trunk stages

# Route with ten iterations and report the router's markers
proc route_trunk {stage report} {
  detailed_route \
    -output_drc $report \
    -droute_end_iter 10 \
    -verbose 1
  set markers 0
  if {[file exists $report]} {
    set in [open $report]
    set markers [regexp -all -line {^violation type} [read $in]]
    close $in
  }
  puts "$stage: $markers markers after the routing"
}
