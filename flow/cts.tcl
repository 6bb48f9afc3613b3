# Clock tree

source flow/setup.tcl
require_file $build/placed.odb
read_db $build/placed.odb
source $build/rules_session.tcl
set block [ord::get_db_block]

# Set the wire models
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_routing_layers -signal M2-M7 -clock M2-[lindex $clock_trunk_layers 1]
read_sdc constraints/func.sdc

# Take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers that they exchange data with. Their pins join the
# register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend sram_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held out of the tree"

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Hang each SRAM on the register tree
# Each SRAM gets a BUFx12f driven from the input net of the nearest
# last-level buffer, so its clock pin sits at the registers' depth. The
# macro's clock pin (25 fF) is five times a leaf buffer's usual load.
proc leaf_buffers {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Find the clock port above a buffer
proc clock_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [$inst findITerm A] eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaves [leaf_buffers]
puts "cts: [llength $leaves] last-level buffers drive registers"
set index 0
foreach entry $sram_pins {
  lassign $entry iterm clock_name
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    if {[clock_port $leaf] ne $clock_name} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no last-level buffer of $clock_name for [$sram getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_$index]
  set output [odb::dbNet_create $block clknet_sram_$index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set outline [$sram getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - 2000}]
  } else {
    set x [expr {[$outline xMax] + 2000}]
  }
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $output setSigType CLOCK
  puts [format "cts: %s/clk on %s, beside %s (%.1f um away)" [$sram getName] [$buffer getName] [$nearest getName] [expr {$best / 1000.0}]]
  incr index
}

# Legalize the new buffers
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
