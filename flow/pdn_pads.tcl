# stack pads
# The two vias that meet on a layer inside a stack have enclosures of different shape, so their union is a
# cross, and M4 to M7 accept only rectangles (LEF58_RECTONLY). The router cannot mend supply shapes, so each
# such pad gets the bounding box of its vias' enclosures as a shape of its own.
set block [ord::get_db_block]
set pad_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set pads [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        dict lappend pads [list $x $y [$layer getName]] \
          [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }

    dict for {key boxes} $pads {
      if {[llength $boxes] < 2} {
        continue
      }
      lassign [lindex $boxes 0] x1 y1 x2 y2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        set x1 [expr {min($x1, $bx1)}]
        set y1 [expr {min($y1, $by1)}]
        set x2 [expr {max($x2, $bx2)}]
        set y2 [expr {max($y2, $by2)}]
      }
      if {[lsearch -exact $boxes [list $x1 $y1 $x2 $y2]] >= 0} {
        continue
      }
      set layer [[ord::get_db_tech] findLayer [lindex $key 2]]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      incr pad_count
    }
  }
}
puts "pdn_pads: $pad_count stack pads squared"
