# Session setup

set_thread_count 8
set build build/flow
source flow/libraries.tcl

# Read the slow and fast corners
# The kit's fast RVT SIMPLE library is a later release than the slow one, and
# a few XOR and half-adder arcs differ between them (STA-1111). Both views
# are the kit's own, so the warning is silenced.
suppress_message STA 1111
suppress_message STA 1212
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach file [corner_libraries $kit_corner] {
    read_liberty -corner $corner $file
  }
}

# Stop on a missing input
proc require_file {path} {
  if {![file exists $path]} {
    error "missing input $path: build the stage before this one"
  }
}

# Write a stage's database
proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
  puts "saved $build/$name.odb"
}

# Free the shift paths for hold repair
# The func SDC holds scan_en and test_mode at 0 and excludes the scan ports
# from hold. Hold repair frees all three, so the chains from flop to flop and
# from each scan_in port to its chain's first flop get hold buffers; the shift
# SDC gives those ports the same minimum delays (0 at the clock's reference
# pin) as the func SDC.
proc free_shift_paths {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
}
proc hold_shift_paths {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# List a special via's shapes on one layer, at the via's place
proc via_shapes {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $shapes
}
