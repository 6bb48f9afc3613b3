# Kit libraries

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
