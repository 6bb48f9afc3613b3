# Slew and capacitance repair by sizing

# List the pins over the slew or capacitance limit at any corner
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Find the next larger cell of a master's family
proc next_size {master} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive suffix]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![string match ${family}x*$suffix $name] || [string match *xp* $name] || [string match *x1p* $name]} continue
      if {![regexp "^${family}x\[0-9\]+f?$suffix\$" $name]} continue
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area > $area && ($best eq "" || $other_area < [lindex $best 1])} {
        set best [list $other $other_area]
      }
    }
  }
  return [lindex $best 0]
}

# Size up the drivers of the pins over the limits
# Each round moves every such driver to the next larger cell of its family.
# The slew limit is the kit's 320 ps less the margin, and is put back after.
# New buffers take the prefix and a number as their names.
proc size_up_drivers {slew_margin prefix} {
  set_max_transition [expr {320.0 * (1.0 - $slew_margin / 100.0)}] [current_design]
  set sized 0
  set split 0
  for {set round 1} {$round <= 6} {incr round} {
    set done {}
    set far [dict create]
    foreach pin [limit_violators] {
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} continue
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set bigger [next_size [$inst getMaster]]
      if {$bigger eq ""} {
        if {[get_property [get_pins $pin] direction] eq "input"} {
          dict lappend far [get_full_name $net] $pin
        }
        continue
      }
      if {[lsearch -exact $done [$inst getName]] >= 0} continue
      lappend done [$inst getName]
      puts "size_up_drivers: round $round, $pin over a limit, [$inst getName] [[$inst getMaster] getName] to [$bigger getName]"
      replace_cell [$inst getName] [$bigger getName]
      incr sized
    }

    # Split a net whose driver is the largest of its family
    # The pins over the limit then hang on a new buffer at their centre,
    # which cuts the long wire that slows them.
    dict for {net pins} $far {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set x [expr {$x / [llength $pins] / $micron}]
      set y [expr {$y / [llength $pins] / $micron}]
      puts "size_up_drivers: round $round, [llength $pins] pins of $net over a limit behind a largest driver, new buffer at ($x, $y)"
      # insert_buffer needs both names: without them it crashes naming the buffer
      set name ${prefix}_$split
      insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      lappend done $net
      incr split
    }
    if {![llength $done]} break
  }
  puts "size_up_drivers: $sized sizing steps, $split nets split"
  report_check_types -max_slew -max_capacitance -violators
  set_max_transition 320 [current_design]
}
