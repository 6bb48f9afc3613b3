# Floorplan

source flow/setup.tcl
source flow/macros.tcl
require_file $build/synth.v

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design mesite_dbe
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 22} {
  error "floorplan: expected 22 macros, found [llength $macros]"
}

# Group the macros by buffer
# The wrappers carry the buffer's unit in their instance path. A pattern list
# per buffer keeps the mapping readable; each column must get exactly four.
set column_patterns {
  stripe            {*stripe*}
  forward_transpose {*fwd* *forward*}
  spectrum          {*spec*}
  inverse_transpose {*inv*}
  accumulator       {*acc* *ola*}
}
dict for {column patterns} $column_patterns {
  dict set columns $column {}
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set kernel_ram $inst
    continue
  }
  if {$master eq "fakeram7_128x64"} {
    set trajectory_ram $inst
    continue
  }
  set found ""
  dict for {column patterns} $column_patterns {
    foreach pattern $patterns {
      if {$found eq "" && [string match -nocase $pattern $name]} {
        set found $column
      }
    }
  }
  if {$found eq ""} {
    error "floorplan: macro $name matches no buffer"
  }
  dict lappend columns $found $inst
}
dict for {column insts} $columns {
  puts "floorplan: $column column: [lmap inst $insts {$inst getName}]"
  if {[llength $insts] != 4} {
    error "floorplan: the $column column has [llength $insts] macros, not 4"
  }
}

# Fix the outline
# The outline is frozen with the RTL: a core of about 1.6:1 that the frozen
# netlist fills to 50%, at least as high as a column of four 256x64 macros.
# A netlist that no longer fits at about 50% stops the flow here.
set site_width 0.054
set row_height 0.27
set macro_width 16.72
set macro_height 42.0
set core_width 298.836
set core_height 187.380
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100.0 * $utilization}]]
if {$utilization < 0.48 || $utilization > 0.52} {
  error [format "floorplan: the netlist fills %.1f%% of the fixed core, outside 48 to 52%%" [expr {100.0 * $utilization}]]
}

# Space the stacked macros
# Stacked macros stand at least two rows apart: abutting, the router's wire
# to a bottom-edge data pin met the obstruction of the macro below (M4
# spacing). The pitch is a multiple of 0.192 um, the common multiple of the
# M6 track pitch and the 0.048 um grid that place_macro snaps to, so every
# macro of a column sits at the same offset from the M6 tracks.
set macro_pitch [expr {0.192 * ceil(($macro_height + 2 * $row_height) / 0.192)}]
set macro_gap [expr {$macro_pitch - $macro_height}]
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
if {$column_height + 2 * $row_height > $core_height} {
  error "floorplan: a column of four macros does not fit in the core"
}

# Create the die, rows and tracks
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Split the free width among the channels
# The three channels keep the plan's proportions of 55, 75 and 55 um.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set free_width [expr {$core_width - 5 * $macro_width}]
set channel1 [expr {$site_width * round($free_width * 55.0 / 185.0 / $site_width)}]
set channel2 [expr {$site_width * round($free_width * 75.0 / 185.0 / $site_width)}]
set channel3 [expr {$free_width - $channel1 - $channel2}]
puts [format "floorplan: channels %.2f, %.2f, %.2f um" $channel1 $channel2 $channel3]

# Place the columns
# Columns stand against the core's top edge, so the rows below them join the
# channels along the south side, where the clocks and the ring come in.
set column_x [dict create]
set x [expr {$core_left + $channel1}]
dict set column_x stripe $x
dict set column_x forward_transpose [expr {$x + $macro_width}]
set x [expr {$x + 2 * $macro_width + $channel2}]
dict set column_x spectrum $x
dict set column_x inverse_transpose [expr {$x + $macro_width}]
dict set column_x accumulator [expr {$core_right - $macro_width}]
set column_orient {stripe R0 forward_transpose MY spectrum R0 inverse_transpose MY accumulator R0}
set column_bottom [expr {$core_bottom + $row_height * floor(($core_height - $column_height) / $row_height)}]
dict for {column insts} $columns {
  set y [expr {$column_bottom + $column_height + $macro_gap}]
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set y [expr {$y - $macro_height - $macro_gap}]
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] $y] \
      -orientation [dict get $column_orient $column]
  }
}

# Place the kernel and trajectory buffers
# Both stand in the south-west corner of channel 1, mirrored so that their
# pins face the channel's logic to the east.
place_macro -macro_name [$kernel_ram getName] -location [list $core_left $core_bottom] -orientation MY
set trajectory_y [expr {$core_bottom + $row_height * ceil((46.8 + 2.0) / $row_height)}]
place_macro -macro_name [$trajectory_ram getName] -location [list $core_left $trajectory_y] -orientation MY
# Centre the supply stacks between M6 tracks
# The grid reaches the SRAMs' M4 supply pins through M4 to M7 via stacks,
# whose 0.054 um M6 pad touches two M6 tracks. Centred between them, it
# overlaps both and clears the next ones by 53 nm. At 16 nm from a track,
# one neighbour ends 5 nm short of the spacing rule, and run 12's router put
# its 41 M6 markers on such tracks. Each macro moves up the 0.048 um snap
# grid (the M4 pitch) until its pins' centres lie half a pitch from a track.
set m6 [[ord::get_db_tech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_pitch
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_pitch
proc stack_offsets {inst} {
  global m6_origin m6_pitch
  set y [[$inst getBBox] yMin]
  return [lsort -unique [lmap centre [supply_centres [$inst getMaster]] {
    expr {($y + $centre - $m6_origin) % $m6_pitch}
  }]]
}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] is [$inst getOrient], which flips its supply pins"
  }
  set steps 0
  while {[stack_offsets $inst] ne [expr {$m6_pitch / 2}]} {
    if {[incr steps] > 4 || [llength [stack_offsets $inst]] > 1} {
      error "floorplan: no place puts the supply pins of [$inst getName] between M6 tracks (offsets [stack_offsets $inst])"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {($y + $m4_pitch) / double($dbu)}]] \
      -orientation [$inst getOrient]
  }
  puts [format "floorplan: %s at y = %.3f um, supply pins %d nm from the M6 tracks" [$inst getName] \
    [expr {[[$inst getBBox] yMin] / double($dbu)}] [stack_offsets $inst]]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Check the macros
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Keep cells off the macro pins
# A hard blockage of 3 um stands on each pin edge for the pin access and the
# hold buffers on the SRAM inputs.
set pin_keepout 3.0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {max($core_left, $left - $pin_keepout)}] $bottom $left $top]
  } else {
    set region [list $right $bottom [expr {min($core_right, $right + $pin_keepout)}] $top]
  }
  if {[lindex $region 0] < [lindex $region 2]} {
    create_blockage -region $region
  }
}

# Insert the taps
# A tap every 25 um in each row keeps every cell within 30 um of one, and the
# end caps are taps too, so short rows beside macros get one at each end.
# Rows stop at the pin keep-out, so no end cap lands inside the blockage;
# every macro edge that faces a channel is a pin edge.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_keepout -halo_width_y 1.0

# Place the pins by edge
# Pins sit on their layer's tracks: pixel input on M4 on the west edge above
# the kernel and trajectory buffers, pixel output on M6 on the east edge
# (the accumulator column blocks M1 to M4 there), the rest on M5 to the south.
proc pin_track {layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr {[$layer getPitch] / 1000.0}]
  set offset [expr {[$layer getOffset] / 1000.0}]
  return [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
}

proc place_edge_pins {names layer edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [pin_track $layer [expr {$from + $step * ($index + 0.5)}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    if {$edge eq "south"} {
      set size {0.024 0.4}
    } elseif {$layer eq "M6"} {
      set size {0.4 0.032}
    } else {
      set size {0.4 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat pix_in_valid pix_in_ready [bus pix_in_data 40]]
place_edge_pins $west_pins M4 west [expr {$trajectory_y + 21.6 + 4.0}] [expr {$core_top - 4.0}]

set east_pins [concat pix_out_valid pix_out_ready [bus pix_out_data 40]]
place_edge_pins $east_pins M6 east [expr {$core_bottom + 0.25 * $core_height}] [expr {$core_bottom + 0.75 * $core_height}]

# Trajectory pins stay clear of the kernel buffer, so that their port
# buffers find rows within the legalizer's reach.
set kernel_right [expr {[[$kernel_ram getBBox] xMax] / double($dbu)}]
set trajectory_pins [concat traj_valid traj_ready [bus traj_data 64]]
place_edge_pins $trajectory_pins M5 south [expr {$kernel_right + $pin_keepout + 1.0}] [expr {$core_left + $channel1 - 1.0}]

# Clock and reset pins stand in the middle of channel 2's south edge, between
# the ring on their west and the test pins on their east.
set channel2_left [expr {$core_left + $channel1 + 2 * $macro_width}]
set south_pins [concat [bus ring_in_data 8] ring_in_valid [bus ring_out_data 8] ring_out_valid \
  ring_rst_n ring_clk clk rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge_pins $south_pins M5 south [expr {$channel2_left + 2.0}] [expr {$channel2_left + $channel2 - 2.0}]

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

save_stage floorplan
