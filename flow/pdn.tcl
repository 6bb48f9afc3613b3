# Power grid

source flow/setup.tcl
require_file $build/scan.odb
read_db $build/scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 rise through via stacks to narrow M7 straps, which sit
# on the free M7 tracks between the reserved ones (the die's first track and
# every third after it). M8 and M9 form the mesh that the SoC feeds every
# 50 um. The M7 pitch is 28 times the reserved tracks' pitch, so every strap
# keeps the same place between them. The grid is built before the reserved
# tracks are blocked, because pdngen drops straps beside a blockage.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_track [expr {$m7_step / double($dbu)}]
set m7_first [expr {$m7_origin / double($dbu)}]
set m7_pitch [expr {3 * $m7_track}]
set m7_strap_pitch [expr {28 * $m7_pitch}]
set m7_width 0.032

# Put the VDD strap's centre on the first free track after a reserved one
# pdngen measures the offset from the core's edge to the strap's centre.
set first_free [expr {$m7_first + $m7_track}]
while {$first_free - $m7_width / 2 < $core_left + 1.0} {
  set first_free [expr {$first_free + $m7_pitch}]
}
set m7_offset [expr {$first_free - $core_left}]

# Keep every M8 strap inside the core
# The M8 straps alternate VDD and VSS every 2.7 um. pdngen starts a strap
# wherever its centre falls inside the core, so at a fixed offset the top
# strap could straddle the core's edge, where its M7 vias lose enclosure
# (V7.M7.EN.1). The offset puts the last centre 1.8 um below the top edge.
set core_height [expr {[$core dy] / double($dbu)}]
set m8_width 1.6
set m8_step 2.7
set m8_offset [expr {fmod($core_height - 1.8, $m8_step)}]
if {$m8_offset < 0.9} {
  set m8_offset [expr {$m8_offset + $m8_step}]
}
puts [format "pdn: M8 offset %.3f um" $m8_offset]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_strap_pitch \
  -spacing [expr {$m7_pitch - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $m8_step}] \
  -spacing [expr {$m8_step - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.0 -spacing 0.9 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}

# Space the M8 to M9 cuts
# pdngen's default array breaks the deck's spacing there.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM pins
# The macros' supply pins run across them on M4, under the M7 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M7}

pdngen

# Narrow the stacks' M6 pads to one track
# pdngen lands every M2-to-M7 and M4-to-M7 stack on M6 with generated vias
# whose M6 pad is at least 54 nm high. From 33 nm up, M6 needs 72 nm of
# spacing, so each pad closes three or four M6 tracks, and under an M7 strap
# pair the pads of both nets leave about one track in four: a horizontal M6
# wire could not cross a pair, and the clock trunk dove to M4 under every
# pair (472 of the 593 trunk shapes below M5 after run 15's ECO).
# The kit's single-cut VIA56 and VIA67 on the nearest M6 track, joined by an
# M6 pad of 70 x 32 nm (the layer's minimum area needs 68.4 nm at 32 nm),
# close one track. An M5 bar of at least 84 nm (the minimum area at 24 nm)
# joins the old via's place to the track.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set via56 [[ord::get_db_tech] findVia VIA56]
set via67 [[ord::get_db_tech] findVia VIA67]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_step
set narrowed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    # Index the generated vias and the small M6 pads by their centre's height
    set upper {}
    set lower [dict create]
    set pads [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        if {[string match via6_7_* [$via getName]]} {
          lappend upper [list $box $x $y [$via getName]]
        } elseif {[string match via5_6_* [$via getName]]} {
          dict lappend lower $y $box
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box getDX] < 200 && [$box getDY] < 200} {
        dict lappend pads [expr {([$box yMin] + [$box yMax]) / 2}] $box
      }
    }
    foreach entry $upper {
      lassign $entry top x y name
      if {![string match *_1_1_* $name]} {
        error "pdn: $name at ($x, $y) has more than one cut"
      }
      set below {}
      if {[dict exists $lower $y]} {
        foreach box [dict get $lower $y] {
          if {[$box xMin] < [$top xMax] && [$box xMax] > [$top xMin]} {
            lappend below $box
          }
        }
      }
      if {[llength $below] != 1} {
        error "pdn: the stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um has [llength $below] via5_6 under its via6_7"
      }
      set bottom [lindex $below 0]
      set x5 [lindex [$bottom getViaXY] 0]
      set old_pads {}
      if {[dict exists $pads $y]} {
        foreach box [dict get $pads $y] {
          if {[$box xMin] < [$top xMax] && [$box xMax] > [$top xMin]} {
            lappend old_pads $box
          }
        }
      }
      set type [$top getWireShapeType]
      set track [expr {$m6_origin + $m6_step * round(double($y - $m6_origin) / $m6_step)}]
      # M5 from the old via's place to the track
      set low [expr {min($y, $track) - 27}]
      set high [expr {max($y, $track) + 27}]
      if {$high - $low < 84} {
        set middle [expr {($low + $high) / 2}]
        set low [expr {$middle - 42}]
        set high [expr {$middle + 42}]
      }
      # M6 pad under both cuts
      set left [expr {min($x5 - 23, $x - 27)}]
      set right [expr {max($x5 + 23, $x + 27)}]
      if {$right - $left < 70} {
        set middle [expr {($left + $right) / 2}]
        set left [expr {$middle - 35}]
        set right [expr {$middle + 35}]
      }
      odb::dbSBox_destroy $top
      odb::dbSBox_destroy $bottom
      foreach box $old_pads {
        odb::dbSBox_destroy $box
      }
      odb::dbSBox_create $swire $m5 [expr {$x5 - 12}] $low [expr {$x5 + 12}] $high $type
      odb::dbSBox_create $swire $via56 $x5 $track $type
      odb::dbSBox_create $swire $via67 $x $track $type
      odb::dbSBox_create $swire $m6 $left [expr {$track - 16}] $right [expr {$track + 16}] $type
      incr narrowed
    }
  }
}
puts "pdn: $narrowed stacks narrowed to one M6 track"

# Carry the M7 straps past their end cuts
# pdngen trims a strap to its last connection. Where no rail rises to a
# strap's end (beside the top row of SRAMs and near the lower left corner),
# that connection is an M8 strap, and the array's end cut keeps 4 nm of M7
# at the strap's end, where V7.M7.EN.1 needs 11 nm on two opposite sides.
# Each such end is extended to 16 nm past its cut.
set m7 [[ord::get_db_tech] findLayer M7]
set v7 [[ord::get_db_tech] findLayer V7]
proc short_strap_ends {swire} {
  global m7 v7
  set cuts [dict create]
  set straps {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      foreach cut [via_shapes $box $v7] {
        lassign $cut left low right high
        dict lappend cuts $left [list $low $right $high]
      }
    } elseif {[$box getTechLayer] eq $m7} {
      lappend straps $box
    }
  }
  set short {}
  foreach strap $straps {
    set bottom [$strap yMin]
    set top [$strap yMax]
    dict for {left column} $cuts {
      if {$left < [$strap xMin] || $left >= [$strap xMax]} {
        continue
      }
      foreach cut $column {
        lassign $cut low right high
        if {$right > [$strap xMax] || $low < [$strap yMin] || $high > [$strap yMax]} {
          continue
        }
        if {$high > [$strap yMax] - 11} {
          set top [expr {max($top, $high + 16)}]
        }
        if {$low < [$strap yMin] + 11} {
          set bottom [expr {min($bottom, $low - 16)}]
        }
      }
    }
    if {$top != [$strap yMax] || $bottom != [$strap yMin]} {
      lappend short [list $strap $bottom $top]
    }
  }
  return $short
}
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach entry [short_strap_ends $swire] {
      lassign $entry strap bottom top
      puts [format "pdn: %s M7 strap at x %.3f um extended to %.3f to %.3f um" $net_name \
        [expr {[$strap xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
      odb::dbSBox_create $swire $m7 [$strap xMin] $bottom [$strap xMax] $top [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      incr extended
    }
    if {[llength [short_strap_ends $swire]]} {
      error "pdn: M7 strap ends of $net_name still end within 11 nm of a V7 cut"
    }
  }
}
puts "pdn: $extended M7 strap ends extended"

save_stage pdn
