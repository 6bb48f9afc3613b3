# Hand-off views

set step $::env(VIEW_STEP)
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set design mesite_dbe
set database $build/final.odb
if {[info exists ::env(VIEW_DATABASE)]} {
  set database $::env(VIEW_DATABASE)
}
if {![file exists $database]} {
  error "views: missing input $database: build the finishing stage first"
}
file mkdir $views

# Take the parasitics from the views' SPEF or, for an early view of an
# unrouted database, from the placement estimate
set parasitics extract
if {[info exists ::env(VIEW_PARASITICS)]} {
  set parasitics $::env(VIEW_PARASITICS)
}
proc annotate_parasitics {corners} {
  global parasitics platform views design
  if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "views: parasitics estimated from the placement"
    return
  }
  foreach corner $corners {
    set spef $views/${design}_$corner.spef
    if {![file exists $spef]} {
      error "views: missing input $spef: extract the parasitics first"
    }
    read_spef -corner $corner $spef
  }
}

# Move a finished file into place
proc publish {temporary path} {
  file rename -force $temporary $path
  puts "views: wrote $path"
}

if {$step eq "spef"} {
  read_db $database

  # Extract once for both corners
  # ASAP7 ships one rule set, so the slow and fast views get the same
  # parasitics. The database is never written back, because the extraction
  # drops the router's patches.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $views/${design}_$corner.spef.tmp
    if {![file exists $views/${design}_$corner.spef.tmp]} {
      error "views: nothing extracted, so $database is not routed"
    }
    publish $views/${design}_$corner.spef.tmp $views/${design}_$corner.spef
  }
  exit
}

if {$step eq "netlist"} {
  read_db $database

  # Write the netlist with supply pins
  write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $views/${design}_pg.v.tmp
  publish $views/${design}_pg.v.tmp $views/${design}_pg.v
  exit
}

if {$step eq "lef"} {
  read_db $database
  source $build/rules_session.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]

  # Make the M8 and M9 straps the supply pins
  # The grid has no block pins, because the SoC feeds it from its bumps on
  # the M9 straps. The pins exist only in this session.
  set strap_layers {M8 M9}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "views: the database has no $net_name net"
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "views: $net_name has no strap on $strap_layers"
    }
    puts "views: $net_name pin of $straps straps on $strap_layers"
  }

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.raw

  # Open the reserved M7 tracks
  # The abstract blocks every occupied layer whole. On M7 it must leave each
  # reserved track free with the layer spacing on both sides, which is where
  # the SoC routes its buses, and M8 and M9 hold nothing but the supply pins.
  set pitch [dict get $reserved_m7 pitch]
  set clearance [dict get $reserved_m7 clearance]
  set m7_rects {}
  set left [$die xMin]
  for {set track [dict get $reserved_m7 first]} {$track <= [$die xMax]} {incr track $pitch} {
    if {$track - $clearance > $left} {
      lappend m7_rects [list $left [expr {$track - $clearance}]]
    }
    set left [expr {$track + $clearance}]
  }
  if {$left < [$die xMax]} {
    lappend m7_rects [list $left [$die xMax]]
  }
  set height [expr {[$die dy] / double($dbu)}]

  set raw [open $views/$design.lef.raw]
  set lef [open $views/$design.lef.tmp w]
  set in_obs 0
  set layer ""
  set seen {}
  while {[gets $raw line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set layer ""
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in {M7 M8 M9}} {
        lappend seen $layer
      }
      if {$layer eq "M7"} {
        puts $lef $line
        foreach span $m7_rects {
          lassign $span x0 x1
          puts $lef [format "     RECT  %.3f 0 %.3f %.3f ;" \
            [expr {($x0 - [$die xMin]) / double($dbu)}] [expr {($x1 - [$die xMin]) / double($dbu)}] $height]
        }
        continue
      }
      if {$layer in $strap_layers} continue
    } elseif {$in_obs && $layer in [concat M7 $strap_layers]} {
      continue
    }
    puts $lef $line
  }
  close $raw
  close $lef
  if {[lsort $seen] ne {M7 M8 M9}} {
    error "views: the abstract's obstructions on M7, M8 and M9 were not found (found: $seen)"
  }
  file delete $views/$design.lef.raw
  puts "views: M7 obstruction in [llength $m7_rects] pieces around the reserved tracks"
  publish $views/$design.lef.tmp $views/$design.lef
  exit
}

if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set kit_corner [dict get {slow SS fast FF} $corner]

  # Read the corner alone
  # With both corners loaded, the fast model would get the slow
  # clock-to-output, so the session reads one corner's libraries.
  source flow/libraries.tcl
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners $corner
  foreach file [corner_libraries $kit_corner] {
    read_liberty -corner $corner $file
  }
  read_db $database
  annotate_parasitics $corner

  # Read the constraints without driving cells
  # write_timing_model would count the clock port's driving cell into
  # every arc, so the model comes from a copy of func.sdc without them.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Write the model
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.tmp
  publish $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib
  exit
}

if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  source flow/setup.tcl
  read_db $database
  annotate_parasitics {slow fast}

  # Resolve the port budgets against the built tree
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # Write the constraints as the tool holds them
  write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc.tmp
  set sdc [open $views/${design}_$mode.sdc.tmp]
  set references [regexp -all -- {-reference_pin} [read $sdc]]
  close $sdc
  if {$references == 0} {
    error "views: the $mode constraints name no reference pin, so the port budgets are not on the built tree"
  }
  puts "views: $references port delays against a register clock pin"
  publish $views/${design}_$mode.sdc.tmp $views/${design}_$mode.sdc
  exit
}

error "views: VIEW_STEP is spef, netlist, lef, model or sdc, not $step"
