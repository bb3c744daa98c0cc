# block pin shapes
# M4 to M7 take rectangles only (LEF58_RECTONLY). A pin wider than the wire that enters it, or one whose long
# side lies across its layer's direction, forms an L or a T with that wire, which the router cannot mend since
# the pin is fixed. Each block pin becomes one minimum wire wide, centred where it was, and 0.2 um long along
# its layer's direction from the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set length 200
set reshaped 0
foreach bterm [$block getBTerms] {
  # the supply pins are the grid's M9 straps
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      utl::error FLW 911 "pin_shapes: [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y1 [expr {$cy - $half}]
      set y2 [expr {$cy + $half}]
      if {[$box xMin] == [$die xMin]} {
        set x1 [$die xMin]
        set x2 [expr {$x1 + $length}]
      } elseif {[$box xMax] == [$die xMax]} {
        set x2 [$die xMax]
        set x1 [expr {$x2 - $length}]
      } else {
        utl::error FLW 912 "pin_shapes: [$bterm getName] on [$layer getName] is not on the west or east edge"
      }
    } else {
      set x1 [expr {$cx - $half}]
      set x2 [expr {$cx + $half}]
      if {[$box yMin] == [$die yMin]} {
        set y1 [$die yMin]
        set y2 [expr {$y1 + $length}]
      } elseif {[$box yMax] == [$die yMax]} {
        set y2 [$die yMax]
        set y1 [expr {$y2 - $length}]
      } else {
        utl::error FLW 913 "pin_shapes: [$bterm getName] on [$layer getName] is not on the south or north edge"
      }
    }
    if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    incr reshaped
  }
}
puts "pin_shapes: $reshaped block pins reshaped"
