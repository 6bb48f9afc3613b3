# Clock net classes

# List the clock nets that drive sinks
# A leaf net drives at least one register or SRAM clock pin. Every other
# clock net, including one that drives only clock gates, belongs to the
# trunk, which the layer rules keep on M5 and M6.
proc clock_leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Mark the leaf nets as signals while the global router runs
# The router gives every net of type CLOCK the clock layer range, so only
# the trunk keeps the type and the leaf nets route on the signal layers.
proc route_leaves_as_signals {block} {
  set leaves [clock_leaf_nets $block]
  foreach net $leaves {
    $net setSigType SIGNAL
  }
  puts "clock nets: [llength $leaves] leaf nets routed on the signal layers"
  return $leaves
}

proc restore_leaves {leaves} {
  foreach net $leaves {
    $net setSigType CLOCK
  }
}
