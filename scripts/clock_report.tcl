# Clock skew and insertion report

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CLOCK_DB build/flow/cts.odb]
set sdc [setting CLOCK_SDC constraints/func.sdc]
set out [setting CLOCK_OUT [file rootname $database]_clock]
set skew_target [setting CLOCK_SKEW_PS 80]
set insertion_target [setting CLOCK_INSERTION_PS 350]
set corners {slow SS fast FF}

# Measure one corner in this session
# The parent session starts one child for each corner, because with both
# corners loaded OpenSTA mixes their clock arrivals.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set kit_corner [dict get $corners $corner]
  puts "clock_report: $corner corner, $database"

  # Take the Liberty list from the flow
  source flow/libraries.tcl
  set libraries [corner_libraries $kit_corner]

  # Read the design and one corner's libraries
  suppress_message STA 1111
  suppress_message STA 1212
  if {![file exists $database]} {
    error "missing $database"
  }
  read_db $database
  foreach file $libraries {
    read_liberty $file
  }
  set block [ord::get_db_block]

  # Set the parasitics
  # Without a SPEF the clock wires are estimated on M5, as in the flow.
  set spef [setting CLOCK_SPEF_[string toupper $corner] ""]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock_report: parasitics $parasitics"

  # Read the constraints with the tree built
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Collect the sinks
  # The SRAM clock pins are added by name, because not every view marks the
  # macro as a register.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet [$inst getName]/clk]
      if {$pin eq ""} {
        error "SRAM [$inst getName] has no clk pin"
      }
      dict set sinks [get_full_name $pin] $pin
      dict set sram_pins [get_full_name $pin] 1
    }
  }
  puts "clock_report: [dict size $sinks] sinks, [dict size $sram_pins] of them SRAM clock pins"

  # Stop where a port drives a sink directly
  set untreed 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isBlock]} {
          incr untreed
        }
      }
    }
  }
  if {$untreed > 0} {
    error "no clock tree: $untreed sinks hang on a clock port's own net"
  }

  # Find each sink's latest rising arrival
  # The arrival is taken from every path tag of the late analysis and
  # counted from the clock's edge at the port, so an inverted branch is
  # measured from the falling edge.
  report_worst_slack -max -digits 1
  set arrivals {}
  set unclocked {}
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} continue
      if {$mode eq "ideal"} {
        error "clock $clock is ideal at $name"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
    }
    $paths finish
    if {![dict size $latest]} {
      lappend unclocked $name
    }
    set sram [dict exists $sram_pins $name]
    dict for {clock time} $latest {
      dict lappend arrivals $clock [list $time $name $sram]
    }
  }

  # Sum up each clock, with and without the SRAM pins
  set result [dict create corner $corner parasitics $parasitics srams [dict size $sram_pins] unclocked [llength $unclocked] clocks {}]
  foreach clock [dict keys $arrivals] {
    set all [lsort -real -index 0 [dict get $arrivals $clock]]
    set registers [lsearch -all -inline -index 2 $all 0]
    set figures [dict create sinks [llength $all] srams [expr {[llength $all] - [llength $registers]}]]
    foreach {group list} [list all $all registers $registers] {
      if {![llength $list]} continue
      lassign [lindex $list 0] earliest earliest_pin
      lassign [lindex $list end] latest latest_pin
      dict set figures $group [dict create insertion $latest skew [expr {$latest - $earliest}] \
        earliest $earliest earliest_pin $earliest_pin latest_pin $latest_pin]
    }
    dict set result clocks $clock $figures
    puts [format "clock_report: %s %s: %d sinks, insertion %.1f ps, skew %.1f ps" \
      $corner $clock [llength $all] [dict get $figures all insertion] [dict get $figures all skew]]
  }
  foreach name [lrange $unclocked 0 9] {
    puts "clock_report: no clock arrives at $name"
  }
  set file [open ${out}_$corner.dict w]
  puts $file $result
  close $file
  exit 0
}

# Refuse a looser target
if {$skew_target > 80 || $insertion_target > 350} {
  error "clock_report: the targets are 80 ps of skew and 350 ps of insertion at most"
}

# Run each corner in its own session
set results {}
set problems {}
foreach {corner kit_corner} $corners {
  file delete ${out}_$corner.dict
  set ::env(CLOCK_CORNER) $corner
  set command [list {*}[auto_execok openroad] -no_init -no_splash -exit -threads 4 [info script]]
  set channel [open "|$command 2>@1"]
  set reason "the session failed"
  while {[gets $channel line] >= 0} {
    puts $line
    if {[string match Error* $line]} {
      set reason $line
    }
  }
  if {[catch {close $channel}]} {
    lappend problems "$corner corner not measured: $reason"
  }
  unset ::env(CLOCK_CORNER)
  if {[file exists ${out}_$corner.dict]} {
    set file [open ${out}_$corner.dict]
    dict set results $corner [read $file]
    close $file
  } elseif {![llength $problems]} {
    lappend problems "$corner corner wrote no result"
  }
}

# Judge clk at each corner
set lines {}
foreach {corner kit_corner} $corners {
  if {![dict exists $results $corner]} continue
  set result [dict get $results $corner]
  if {[dict get $result unclocked] > 0} {
    lappend problems "$corner: [dict get $result unclocked] sinks have no clock arrival"
  }
  if {![dict exists $result clocks clk all]} {
    lappend problems "$corner: clk reaches no sink"
    continue
  }
  if {[dict get $result clocks clk srams] != [dict get $result srams]} {
    lappend problems "$corner: clk reaches [dict get $result clocks clk srams] of [dict get $result srams] SRAM clock pins"
  }
  set figures [dict get $result clocks clk all]
  if {[dict get $figures insertion] > $insertion_target} {
    lappend problems [format "%s: clk insertion %.1f ps is over %s ps" $corner [dict get $figures insertion] $insertion_target]
  }
  if {[dict get $figures skew] > $skew_target} {
    lappend problems [format "%s: clk skew %.1f ps is over %s ps" $corner [dict get $figures skew] $skew_target]
  }
}

# Print the table
lappend lines [format "%-8s %-10s %-16s %7s %11s %9s" Corner Clock Sinks Count "Insertion" "Skew"]
lappend lines [format "%-8s %-10s %-16s %7s %11s %9s" -------- ---------- ---------------- ------- ----------- ---------]
foreach {corner kit_corner} $corners {
  if {![dict exists $results $corner]} continue
  dict for {clock figures} [dict get $results $corner clocks] {
    foreach {group title count} [list all "all" [dict get $figures sinks] \
        registers "registers only" [expr {[dict get $figures sinks] - [dict get $figures srams]}]] {
      if {![dict exists $figures $group]} continue
      lappend lines [format "%-8s %-10s %-16s %7d %8.1f ps %6.1f ps" $corner $clock $title $count \
        [dict get $figures $group insertion] [dict get $figures $group skew]]
    }
  }
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach line $lines {
  puts $line
}
foreach problem $problems {
  puts "clock_report: miss: $problem"
}

# Write the report
set file [open $out.txt w]
puts $file "Clock skew and insertion report\n"
puts $file "database      $database"
puts $file "constraints   $sdc"
puts $file "targets       clk skew at most $skew_target ps, insertion at most $insertion_target ps, over every sink, at each corner"
foreach {corner kit_corner} $corners {
  if {[dict exists $results $corner]} {
    puts $file "$corner        $kit_corner libraries, parasitics [dict get $results $corner parasitics]"
  }
}
puts $file ""
puts $file [join $lines \n]
puts $file ""
foreach {corner kit_corner} $corners {
  if {![dict exists $results $corner]} continue
  dict for {clock figures} [dict get $results $corner clocks] {
    puts $file "$corner $clock: earliest [dict get $figures all earliest_pin], latest [dict get $figures all latest_pin]"
  }
}
foreach problem $problems {
  puts $file "miss: $problem"
}
puts $file "\nclock: $verdict"
close $file

set json [list "  \"database\": \"$database\"" "  \"verdict\": \"$verdict\""]
foreach {corner kit_corner} $corners {
  if {![dict exists $results $corner]} continue
  dict for {clock figures} [dict get $results $corner clocks] {
    foreach group {all registers} {
      if {![dict exists $figures $group]} continue
      set key $clock\_$corner[expr {$group eq "all" ? "" : "_registers"}]
      lappend json [format "  \"%s_insertion_ps\": %.1f" $key [dict get $figures $group insertion]]
      lappend json [format "  \"%s_skew_ps\": %.1f" $key [dict get $figures $group skew]]
    }
  }
}
set quoted {}
foreach problem $problems {
  lappend quoted "\"[string map {\" '} $problem]\""
}
lappend json "  \"problems\": \[[join $quoted {, }]\]"
set file [open $out.json w]
puts $file "\{\n[join $json ",\n"]\n\}"
close $file
puts "clock_report: wrote $out.txt and $out.json"
puts "clock_report: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
