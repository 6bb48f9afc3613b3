# Session setup

set_thread_count 8
set build build/flow
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

# List the kit's Liberty for one corner
proc corner_libraries {corner} {
  global platform macro_masters
  set files {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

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
