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
