# SRAM supply pins

# List the centres of a macro's M4 supply pins, VDD and VSS, in database units
proc supply_centres {master} {
  set centres {}
  foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {![llength $centres]} {
    error "[$master getName] has no M4 supply pins"
  }
  return $centres
}
