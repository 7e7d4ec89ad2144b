# Port pins on the pads

# Move each signal port from its bond pad to the Metal5 shape of its pad
# cell's pad pin, because place_bondpad puts every port on TopMetal2, above
# the signal layers. The bond pad stays on the port's net.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0

foreach bterm [$block getBTerms] {
  # Leave the supply ports on their bond pads
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # Find the Metal5 shape of the pad pin
  set boxes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad] || [[$iterm getMTerm] getName] ne "pad"} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $port_layer} {
          continue
        }
        set corners {}
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          set point [odb::new_Point $x $y]
          $transform apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners x0 y0 x1 y1
        lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] Metal5 pad pin shapes, expected one"
  }

  # Replace the bond pad pins
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}[lindex $boxes 0]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "port pins: $moved signal ports on the Metal5 of their pad pins"
