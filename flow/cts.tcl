# Clock tree

source flow/setup.tcl
require_file $build/placed.odb
read_db $build/placed.odb
source $build/rules_session.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Set the wire models
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_routing_layers -signal M2-M7 -clock M2-[lindex $clock_trunk_layers 1]
read_sdc constraints/func.sdc

# Split pins into compact clusters
# A pin is {iterm x y}. The set is cut across its longer side into two parts
# sized by the number of clusters that each must hold, until every cluster
# has at most the given size and half-perimeter.
proc split_pins {pins count diameter} {
  set by_x [lsort -integer -index 1 $pins]
  set by_y [lsort -integer -index 2 $pins]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  if {$count <= 1} {
    if {[llength $pins] < 2 || $width + $height <= $diameter} {
      return [list $pins]
    }
    set count 2
  }
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $pins]) * $low / $count))}]
  return [concat \
    [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $low $diameter] \
    [split_pins [lrange $sorted $cut end] [expr {$count - $low}] $diameter]]
}

proc cluster_pins {pins size diameter} {
  return [split_pins $pins [expr {([llength $pins] + $size - 1) / $size}] $diameter]
}

# Read and move pins
proc pin_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 1]
    incr y [lindex $pin 2]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc move_pins {pins net} {
  foreach pin $pins {
    [lindex $pin 0] disconnect
    [lindex $pin 0] connect $net
  }
}

# Place a buffer that drives a new net from a given net
proc add_buffer {master name net x y {type CLOCK}} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give each cluster of pins a leaf buffer and return the buffers' inputs
set leaf_master [$db findMaster BUFx5_ASAP7_75t_L]
set leaf_size 20
set leaf_diameter [expr {30 * $micron}]
set leaf_count 0
proc add_leaves {net pins} {
  global leaf_master leaf_size leaf_diameter leaf_count
  set inputs {}
  foreach cluster [cluster_pins $pins $leaf_size $leaf_diameter] {
    set buffer [add_buffer $leaf_master clock_leaf_$leaf_count $net {*}[centre $cluster]]
    move_pins $cluster [[$buffer findITerm Y] getNet]
    lappend inputs [pin_entry [$buffer findITerm A]]
    incr leaf_count
  }
  return $inputs
}

# Cut a box into two halves across its longer side, or into four quarters
proc split_box {box parts} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  if {$parts == 4} {
    return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] \
      [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  }
  return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
}

# Build an H-tree: a buffer at the centre of each box drives its parts
# The tree's nets drive no register, so they route on the trunk layers.
# SLVT buffers take about 40 ps off the insertion delay at the slow corner.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set trunk_count 0
proc build_tree {net box splits} {
  global trunk_master trunk_count taps
  lassign $box x0 y0 x1 y1
  set buffer [add_buffer $trunk_master clock_tree_$trunk_count $net \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr trunk_count
  set output [[$buffer findITerm Y] getNet]
  if {![llength $splits]} {
    lappend taps [list $output $box]
    return
  }
  foreach part [split_box $box [lindex $splits 0]] {
    build_tree $output $part [lrange $splits 1 end]
  }
}

# Buffer the enable and test pins of a gate's clones
# Every clone takes its gate's ENA and SE nets, which the clones would load
# many times over. Each net gets a small tree of buffers placed by location,
# whose top buffer stands at the net's driver. The clusters are bounded by
# count only, because a bound on their span can keep two distant pins apart
# at every level and the loop would not end.
set enable_master [$db findMaster BUFx8_ASAP7_75t_L]
set die_span [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]
set enable_count 0
proc buffer_gate_inputs {gates} {
  global enable_master die_span enable_count
  foreach name {ENA SE} {
    set net [[[lindex $gates 0] findITerm $name] getNet]
    set pins {}
    foreach gate $gates {
      lappend pins [pin_entry [$gate findITerm $name]]
    }
    while {[llength $pins] > 1} {
      set inputs {}
      foreach cluster [cluster_pins $pins 8 $die_span] {
        set buffer [add_buffer $enable_master clock_gate_buffer_$enable_count $net {*}[centre $cluster] SIGNAL]
        move_pins $cluster [[$buffer findITerm Y] getNet]
        lappend inputs [pin_entry [$buffer findITerm A]]
        incr enable_count
      }
      set pins $inputs
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      [[lindex $pins 0 0] getInst] setLocation $x $y
    }
  }
}

# Build each clock's tree
# Every register sits behind the same stages: the H-tree, a group buffer
# and a leaf driver. A leaf driver is a buffer, a clock gate or an SRAM's
# buffer. Each clock gate is cloned so that one copy drives each cluster of
# its registers, and a clone keeps the gate's ENA and SE, so every register
# keeps its clock function. ICGx5 has about the delay of the BUFx5 leaf
# buffer at 20 registers.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set sram_master [$db findMaster BUFx12f_ASAP7_75t_L]
set group_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set group_size 8
set group_diameter [expr {30 * $micron}]
set splits {clk {2 2 4} ring_clk {}}
set clone_count 0
set sram_count 0
set group_count 0
foreach clock_name [dict keys $splits] {
  set root [[$block findBTerm $clock_name] getNet]
  $root setSigType CLOCK
  set registers {}
  set gates {}
  set srams {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend registers [pin_entry $iterm]
    }
  }

  # Drive the ungated registers from leaf buffers
  set leaf_inputs [add_leaves $root $registers]

  # Clone each gate over clusters of its registers
  foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set pins {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        error "cts: [$gate getName] drives [[$iterm getInst] getName], which is no register"
      }
      lappend pins [pin_entry $iterm]
    }
    set copies {}
    foreach cluster [cluster_pins $pins $leaf_size $leaf_diameter] {
      if {![llength $copies]} {
        set copy $gate
      } else {
        set name [$gate getName]_clone_$clone_count
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        move_pins $cluster $net
        incr clone_count
      }
      lappend copies $copy
      $copy setLocation {*}[centre $cluster]
      $copy setPlacementStatus PLACED
      lappend leaf_inputs [pin_entry [$copy findITerm CLK]]
    }
    if {[llength $copies] > 1} {
      buffer_gate_inputs $copies
    }
  }

  # Give each SRAM a buffer beside its clock pin
  # The macro's clock pin (25 fF) is five times a leaf buffer's usual load.
  foreach iterm $srams {
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set outline [$sram getBBox]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
      set x [expr {[$outline xMin] - 4 * $micron}]
    } else {
      set x [expr {[$outline xMax] + 4 * $micron}]
    }
    set buffer [add_buffer $sram_master clock_sram_$sram_count $root $x [expr {$y - $micron}]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend leaf_inputs [pin_entry [$buffer findITerm A]]
    incr sram_count
  }

  # Build the H-tree over the leaf drivers
  set by_x [lsort -integer -index 1 $leaf_inputs]
  set by_y [lsort -integer -index 2 $leaf_inputs]
  set box [list [lindex $by_x 0 1] [lindex $by_y 0 2] [lindex $by_x end 1] [lindex $by_y end 2]]
  set taps {}
  build_tree $root $box [dict get $splits $clock_name]

  # Hang the leaf drivers of each tap's box on group buffers
  foreach tap $taps {
    lassign $tap tap_net part
    lassign $part x0 y0 x1 y1
    set inside {}
    set outside {}
    foreach pin $leaf_inputs {
      lassign $pin iterm x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
    set leaf_inputs $outside
    if {![llength $inside]} continue
    foreach cluster [cluster_pins $inside $group_size $group_diameter] {
      set buffer [add_buffer $group_master clock_group_$group_count $tap_net {*}[centre $cluster]]
      move_pins $cluster [[$buffer findITerm Y] getNet]
      incr group_count
    }
  }
  if {[$root getITermCount] != 1} {
    error "cts: $clock_name drives [$root getITermCount] pins, where only its tree's root buffer belongs"
  }
  puts "cts: $clock_name has [llength $taps] taps"
}
puts "cts: $trunk_count tree, $group_count group, $leaf_count leaf and $sram_count SRAM buffers"
puts "cts: $clone_count gate clones, $enable_count enable buffers"

# Double the trunk's spacing on M5
# This is the rule that the tool's own tree gave its upper levels, kept on
# M5 only. The grid's M2 to M7 stacks put an M6 pad at every rail under
# every M7 strap, so a doubled spacing left a horizontal trunk wire a clean
# M6 track in only some rows, and the router dived to M4 under each strap
# pair (run 13's trunk routing, 550 of its 665 shapes below M5). Below M5
# the trunk has only its pin stacks.
set width {}
set spacing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set factor [expr {[$layer getName] eq [lindex $clock_trunk_layers 0] ? 2.0 : 1.0}]
    lappend width [$layer getName] [expr {double([$layer getWidth]) / $micron}]
    lappend spacing [$layer getName] [expr {$factor * [$layer getSpacing] / $micron}]
  }
}
create_ndr -name clock_trunk -width $width -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {[$net getBTermCount] > 0 && [$net getSigType] eq "CLOCK" || [string match clock_tree_* $name] || [string match clock_group_* $name]} {
    $net setNonDefaultRule $trunk_rule
    incr ruled
  }
}
puts "cts: $ruled trunk nets with double spacing on [lindex $clock_trunk_layers 0]"

# Legalize the new cells
global_connect
detailed_placement
check_placement -verbose

# Time the built tree
# The constraints are read again once the tree exists, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1

# Report the sink arrivals of each clock
foreach corner {slow fast} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set arrivals [dict create register {} SRAM {}]
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set kind register
      if {[get_name [get_property [$pin instance] cell]] in $macro_masters} {
        set kind SRAM
      }
      dict lappend arrivals $kind [expr {[dict get $corners $corner] * 1e12}]
    }
    dict for {kind times} $arrivals {
      if {[llength $times] == 0} continue
      set times [lsort -real $times]
      puts [format "cts: %s at %s, %d %s clock pins from %.1f to %.1f ps" $clock $corner \
        [llength $times] $kind [lindex $times 0] [lindex $times end]]
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage cts
