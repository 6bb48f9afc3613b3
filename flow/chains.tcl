# Scan chain stitching

source flow/setup.tcl
set chain_count 8
set ring_chain 7

# Find the clock port behind a clock pin
# The trace passes buffers, inverters and clock gates; clocks are still ideal
# nets here, so it ends at a port within a few steps.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc inst_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Stitch the chains by location
require_file $build/global.odb
read_db $build/global.odb
set block [ord::get_db_block]

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[inst_pin $inst CLK] getNet]]
  switch $root {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan: [$inst getName] has no clock port behind it" }
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# Order a set of flops up one half and down the other
# The chain starts and ends near the south edge, where its ports are.
proc order_strip {flops} {
  set by_x [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [$box xMin] [$box yMin]
  }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Cut the core flops into seven strips from west to east
set chains {}
set sorted [lsort -real -index 1 [lmap inst $core_flops {list $inst [[$inst getBBox] xMin]}]]
set start 0
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set length [expr {[llength $sorted] / $ring_chain + ($chain < [llength $sorted] % $ring_chain)}]
  set strip [lrange $sorted $start [expr {$start + $length - 1}]]
  lappend chains [order_strip [lmap entry $strip {lindex $entry 0}]]
  incr start $length
}
lappend chains [order_strip $ring_flops]

# Keep synchronizer first stages off the chain ends
# A chain that ends on a first stage would carry a foreign signal to a port.
proc is_first_stage {inst} {
  return [string match -nocase *sync*stage1* [$inst getName]]
}

set index 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  if {$last < 1} {
    error "scan: chain $index has fewer than two flops"
  }
  set position $last
  while {$position > 0 && [is_first_stage [lindex $flops $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set end [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $end
  }
  if {[is_first_stage [lindex $flops end]]} {
    error "scan: chain $index can only end on a synchronizer's first stage"
  }
  lset chains $index $flops
  incr index
}

# Connect a chain: port to SI, QN to the next SI, last QN to the port
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

set index 0
foreach flops $chains {
  set scan_in [find_port $block "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [inst_pin $inst SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[inst_pin $inst QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[llength $flops]"]
      [inst_pin $inst QN] connect $net
    }
  }

  # Take scan_out off its tie cell
  # Synthesis drives each tied-low output through a buffer. The dead buffer
  # and tie cell are removed with their nets: a net left with the port's
  # name would be written out as a second driver of the port.
  set scan_out [find_port $block "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
  }
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[inst_pin $inst A] getNet]
    } elseif {![string match TIE* $master]} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $net
  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}

save_stage chains
