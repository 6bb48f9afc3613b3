# Layout rules

source flow/setup.tcl
require_file $build/pdn.odb
read_db $build/pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Reserve every third M7 track
# The reserved tracks are the die's first M7 track and every third one after
# it. They leave the track grid, and a routing blockage of one wire width on
# each keeps the router's wires, vias and patches off it.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  error "rules: M7 has no track grid"
}
set pattern [$grid getGridPatternX 0]
lassign $pattern origin count step
set y_patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lappend y_patterns [$grid getGridPatternY $i]
}
set first $origin
while {$first < [$die xMin]} {
  incr first $step
}
set tracks [expr {([$die xMax] - $first) / $step + 1}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m7]
foreach offset {1 2} {
  set start [expr {$first + $offset * $step}]
  $grid addGridPatternX $start [expr {($tracks - $offset + 2) / 3}] [expr {3 * $step}]
}
foreach pattern $y_patterns {
  $grid addGridPatternY {*}$pattern
}

set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $first} {$x <= [$die xMax]} {incr x [expr {3 * $step}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts [format "rules: %d of %d M7 tracks reserved, first at x = %.3f um, pitch %.3f um" \
  $reserved $tracks [expr {$first / 1000.0}] [expr {3 * $step / 1000.0}]]

# Check that every supply shape clears the reserved tracks
# A shape must keep the M7 spacing from the SoC's wire on a reserved track,
# so it may come no closer than half a wire width plus that spacing.
set clearance [expr {$half_width + [$m7 getSpacing]}]
proc touches_reserved {low high} {
  global first step clearance
  set pitch [expr {3 * $step}]
  set track [expr {$first + $pitch * (int(floor(double($low - $clearance - $first) / $pitch)) + 1)}]
  return [expr {$track < $high + $clearance}]
}

set touching 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        foreach shape [via_shapes $box $m7] {
          lappend shapes [list [lindex $shape 0] [lindex $shape 2]]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        if {[touches_reserved {*}$shape]} {
          incr touching
        }
      }
    }
  }
}
if {$touching > 0} {
  error "rules: $touching supply shapes come within [expr {$clearance / 1000.0}] um of a reserved M7 track"
}
puts "rules: every supply shape clears the reserved M7 tracks by [expr {$clearance / 1000.0}] um"

# Build the padding list
# Scan flops, clock gates and every cell with five or more signal pins get one
# site on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[string match SDF* $name] || [string match ICG* $name] || $signals >= 5} {
      lappend padded $name
    }
  }
}
puts "rules: [llength $padded] masters padded by one site"

# Write the session settings
# Padding and the clock layers live in the session, not in the database, so
# every later stage sources this file.
set session [open $build/rules_session.tcl w]
puts $session "# Layout rules for a session, written by flow/rules.tcl"
puts $session "set clock_trunk_layers {M5 M6}"
puts $session "set reserved_m7 {first $first pitch [expr {3 * $step}] half_width $half_width clearance $clearance}"
puts $session "set_placement_padding -masters {$padded} -left 1 -right 1"
close $session

save_stage rules
