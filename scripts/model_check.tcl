# Timing model check

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting MODEL_CHECK_DB build/flow/final.odb]
set views [setting MODEL_CHECK_VIEWS build/views]
set sdc [setting MODEL_CHECK_SDC build/flow/views_model.sdc]
set out [setting MODEL_CHECK_OUT build/views_check/model_check]
set allowance [setting MODEL_CHECK_ALLOWANCE_PS 2]
set design mesite_dbe
set corners {slow SS fast FF}
set interfaces {
  pixel_in {pix_in_*}
  pixel_out {pix_out_*}
  trajectory {traj_*}
  ring {ring_in_* ring_out_*}
}
set checks {setup max hold min}

# Print the worst path of each interface, direction and check
proc report_interfaces {corner side} {
  global interfaces checks
  foreach {interface patterns} $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} {
        error "no $direction port matches $patterns"
      }
      set anchor [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach {check delay} $checks {
        set ends [find_timing_paths $anchor $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          error "$interface has no constrained $check path at its ${direction}s"
        }
        set end [lindex $ends 0]
        set slack [format %.2f [get_property $end slack]]
        set arrival [format %.2f [sta::time_sta_ui [$end data_arrival_time]]]
        set start [get_full_name [get_property $end startpoint]]
        set endpoint [get_property $end endpoint]
        set finish [get_full_name $endpoint]

        # Find the latest path to the earliest output
        # Each search frees the path ends of the one before, so nothing of
        # the first search is read after this one.
        set latest $arrival
        if {$direction eq "output" && $check eq "hold"} {
          set late_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
          set latest [format %.2f [sta::time_sta_ui [$late_end data_arrival_time]]]
        }
        puts "model_check: row [list $corner $side $interface $direction $check $slack $arrival $latest $start $finish]"
      }
    }
  }
}

# Time one corner in this session
# The parent starts one session for the model and one for the database at
# each corner, because with several corners loaded the fast view gets slow
# delays, and the model's cell cannot share a session with the block.
if {[info exists ::env(MODEL_CHECK_SIDE)]} {
  set side $::env(MODEL_CHECK_SIDE)
  set corner $::env(MODEL_CHECK_CORNER)
  puts "model_check: $corner $side session"

  # Silence the kit's known Liberty warnings
  foreach id {1111 1212} {
    if {[info commands suppress_message] ne ""} {
      suppress_message STA $id
    } else {
      suppress_msg $id
    }
  }

  # Read the corner's kit libraries
  source flow/libraries.tcl
  foreach file [corner_libraries [dict get $corners $corner]] {
    read_liberty $file
  }
  set_cmd_units -time ps

  # Read the model or the database
  if {$side eq "model"} {
    set library $views/${design}_$corner.lib
    if {![file exists $library]} {
      error "missing $library"
    }
    read_liberty $library

    # Wrap the model in a top cell with the block's ports
    set directions {}
    set buses {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      set name [get_property $pin name]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
      } else {
        dict set directions $name [get_property $pin direction]
      }
    }
    if {![dict size $directions]} {
      error "$library has no cell $design in library ${design}_$corner"
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
      } else {
        lappend declarations "  $direction $name;"
      }
      lappend connections ".$name\($name\)"
    }
    set wrapper [file dirname $out]/model_wrapper_$corner.v
    set file [open $wrapper w]
    puts $file "module model_top ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_top
    puts "model_check: $corner model of [dict size $directions] ports in $wrapper"
  } else {
    set spef $views/${design}_$corner.spef
    foreach path [list $database $spef] {
      if {![file exists $path]} {
        error "missing $path"
      }
    }
    read_db $database
    read_spef $spef
    puts "model_check: $corner database $database with $spef"
  }

  # Read the constraints with the budgets on the clock ports
  # The SDC is read before the tree is declared built, so each port budget
  # counts from the clock edge at the block's clock port. A black box has no
  # register pin to count from, and the database must be timed the same way.
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_interfaces $corner $side

  # Time the database again without derates
  # write_timing_model sets the derates aside, so these figures are what the
  # model's setup and hold arcs should hold.
  if {$side eq "database"} {
    unset_timing_derate
    report_interfaces $corner bare
  }
  exit 0
}

# Cap the allowance
# The models and this check read constraints without driving cells or output
# loads, so both sides see the same port slews and loads. The 2 ps cover the
# model's table interpolation and slack rounding, and a load counted twice
# (about 6 ps at 4 fF) falls outside them.
if {$allowance > 2} {
  error "model_check: the allowance is 2 ps at most"
}

# Check the inputs
set problems {}
file mkdir [file dirname $out]
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    lappend problems "missing input $path"
  }
}
foreach {corner kit_corner} $corners {
  foreach suffix {lib spef} {
    if {![file exists $views/${design}_$corner.$suffix]} {
      lappend problems "missing input $views/${design}_$corner.$suffix"
    }
  }
}

# Run each corner and side in its own session
set results {}
if {![llength $problems]} {
  foreach {corner kit_corner} $corners {
    foreach {side tool sides} {model sta {model} database openroad {database bare}} {
      set ::env(MODEL_CHECK_CORNER) $corner
      set ::env(MODEL_CHECK_SIDE) $side
      set command [list {*}[auto_execok $tool] -no_init -no_splash -exit -threads 2 [info script]]
      set channel [open "|$command 2>@1"]
      set reason "the session failed"
      set rows 0
      while {[gets $channel line] >= 0} {
        puts $line
        if {[regexp {^model_check: row (.*)$} $line -> fields]} {
          if {[catch {llength $fields} count] || $count != 10
              || [lindex $fields 0] ne $corner || [lindex $fields 1] ni $sides
              || ![string is double -strict [lindex $fields 5]]
              || ![string is double -strict [lindex $fields 6]]
              || ![string is double -strict [lindex $fields 7]]} {
            lappend problems "unparsed line of the $corner $side session: $line"
            continue
          }
          lassign $fields - row_side interface direction check slack arrival latest start finish
          dict set results [list $corner $interface $direction $check $row_side] \
            [dict create slack $slack arrival $arrival latest $latest start $start finish $finish]
          incr rows
        } elseif {[regexp {^(Error|\[ERROR|Signal)} $line]} {
          set reason $line
        } elseif {[regexp {\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
          lappend problems "$corner $side session: $line"
        }
      }
      if {[catch {close $channel}]} {
        lappend problems "$corner $side session did not run: $reason"
      } elseif {$rows == 0} {
        lappend problems "$corner $side session gave no result"
      }
      unset ::env(MODEL_CHECK_CORNER) ::env(MODEL_CHECK_SIDE)
    }
  }
}

# Compare the model with the database
# The model is expected to differ from the database by its known limits. Its
# setup and hold arcs carry no derate, and each output has one
# clock-to-output arc, taken from the latest path, which the top also uses
# for hold.
set rows {}
set compared [dict size $results]
foreach {corner kit_corner} [expr {$compared ? $corners : {}}] {
  foreach {interface patterns} $interfaces {
    foreach direction {input output} {
      foreach {check delay} $checks {
        set key [list $corner $interface $direction $check]
        set missing {}
        foreach side {model database bare} {
          if {![dict exists $results [list {*}$key $side]]} {
            lappend missing $side
          }
        }
        if {[llength $missing]} {
          lappend problems "no [join $missing { and }] result for $key"
          continue
        }
        set model [dict get $results [list {*}$key model]]
        set measured [dict get $results [list {*}$key database]]
        set difference [expr {[dict get $model slack] - [dict get $measured slack]}]
        if {$direction eq "input"} {
          set limit [expr {[dict get $results [list {*}$key bare] slack] - [dict get $measured slack]}]
          set low [expr {$limit - $allowance}]
        } elseif {$check eq "setup"} {
          set limit 0.0
          set low [expr {-$allowance}]
        } else {
          set limit [expr {[dict get $measured latest] - [dict get $measured arrival]}]
          set low [expr {-$allowance}]
        }
        set high [expr {$limit + $allowance}]
        set verdict [expr {$difference >= $low && $difference <= $high ? "pass" : "fail"}]
        if {$verdict eq "fail"} {
          lappend problems [format "%s %s %s %s: the model differs by %.2f ps, outside %.2f to %.2f ps" \
            $corner $interface $direction $check $difference $low $high]
        }
        lappend rows [list $corner $interface $direction $check [dict get $model slack] [dict get $measured slack] \
          $difference $limit $low $high $verdict [dict get $measured start] [dict get $measured finish]]
      }
    }
  }
}
if {![llength $rows] && ![llength $problems]} {
  lappend problems "no interface was compared"
}

# Print the table
set format "%-6s %-11s %-7s %-6s %9s %9s %11s %9s %19s %-6s"
set lines [list [format $format Corner Interface Ports Check Model Database Difference Limit Allowed Result]]
lappend lines [format $format ------ ----------- ------- ------ --------- --------- ----------- --------- ------------------- ------]
foreach row $rows {
  lassign $row corner interface direction check model measured difference limit low high verdict
  lappend lines [format $format $corner [string map {_ " "} $interface] ${direction}s $check $model $measured \
    [format %.2f $difference] [format %.2f $limit] [format "%.2f to %.2f" $low $high] $verdict]
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach line $lines {
  puts $line
}
foreach problem $problems {
  puts "model_check: miss: $problem"
}

# Write the report and the table
set file [open $out.txt w]
puts $file "Timing model check\n"
puts $file "database      $database"
puts $file "constraints   $sdc, port budgets from the clock ports"
foreach {corner kit_corner} $corners {
  puts $file "$corner          $kit_corner libraries, model $views/${design}_$corner.lib, parasitics $views/${design}_$corner.spef"
}
puts $file "slacks        worst slack in ps, model in a wrapper against the database"
puts $file "allowance     $allowance ps beyond each row's limit"
puts $file ""
puts $file [join $lines \n]
puts $file ""
foreach row $rows {
  lassign $row corner interface direction check - - - - - - - start finish
  puts $file "$corner $interface ${direction}s $check: database path $start to $finish"
}
foreach problem $problems {
  puts $file "miss: $problem"
}
puts $file "\nmodel check: $verdict"
close $file

set file [open $out.csv w]
puts $file "corner,interface,ports,check,model_ps,database_ps,difference_ps,limit_ps,low_ps,high_ps,result,database_startpoint,database_endpoint"
foreach row $rows {
  lassign $row corner interface direction check model measured difference limit low high result start finish
  puts $file [join [list $corner $interface ${direction}s $check $model $measured [format %.2f $difference] \
    [format %.2f $limit] [format %.2f $low] [format %.2f $high] $result "\"$start\"" "\"$finish\""] ,]
}
close $file
puts "model_check: wrote $out.txt and $out.csv"
puts "model_check: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
