# Worst setup endpoints of clk at SS

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting WORST_DB build/flow/final.odb]
set spef [setting WORST_SPEF build/signoff/full/parasitics/SS.spef]
set sdc [setting WORST_SDC constraints/func.sdc]
set count [setting WORST_COUNT 20]
set out [setting WORST_OUT build/flow/worst_paths.txt]

# Read the design, the slow corner and its parasitics
source flow/libraries.tcl
suppress_message STA 1111
suppress_message STA 1212
foreach path [list $database $spef $sdc] {
  if {$path eq "" || ![file exists $path]} {
    puts "worst_paths: missing input '$path'"
    exit 1
  }
}
read_db $database
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# List the endpoints, one path each
# The count applies to each path group; paths that end on clk are kept.
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne "NULL" && $clock ne "" && [get_name $clock] eq "clk"} {
    lappend paths $path
  }
}
set paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack] ? 1 : 0}
}}} $paths] 0 [expr {$count - 1}]]
if {[llength $paths] != $count} {
  puts "worst_paths: [llength $paths] paths found, $count asked"
  exit 1
}
set file [open $out w]
puts $file "worst setup endpoints at SS: $database, $spef, $sdc"
puts $file [format "%-64s %10s  %s" endpoint "slack (ps)" startpoint]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  puts $file [format "%-64s %10.1f  %s" $endpoint $slack $startpoint]
}
close $file
puts "worst_paths: wrote $out"
