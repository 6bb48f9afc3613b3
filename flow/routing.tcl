# Global-routing capacity

source flow/macros.tcl

# Adjust M6 over the SRAMs
# Over a macro M6 is the only horizontal layer, and the grid reaches the
# macro's M4 supply pins through M4 to M7 via stacks at every M7 strap. Each
# stack's M6 pad blocks the two M6 tracks beside it, and a wire that crosses
# the macro meets a VDD and a VSS column, so two tracks per supply-pin pitch
# are blocked along the whole width. The global router counts a special
# net's wires but not its vias, so the pads' share is taken off M6 over
# every macro, on top of the layer adjustment.
proc adjust_macro_m6 {block} {
  set dbu [$block getDefUnits]
  set m6 [[ord::get_db_tech] findLayer M6]
  lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count m6_pitch
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set centres [supply_centres $master]
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 2} {
      error "routing: [$master getName] has fewer than two M4 supply pins"
    }
    set pin_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
    for {set i 2} {$i < [llength $centres]} {incr i} {
      if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] != $pin_pitch} {
        error "routing: [$master getName] has unevenly spaced M4 supply pins"
      }
    }
    set share [expr {2.0 * $m6_pitch / $pin_pitch}]
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
      -layer M6 -adjustment $share
    incr count
  }
  puts [format "routing: M6 over %d macros adjusted by %.3f more" $count $share]
}
