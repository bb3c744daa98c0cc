# port buffers
# Timing-driven placement left output drivers up to 48 um from their pins (run 15), and the timing models leave
# that wire out. Every port that switches therefore gets its own buffer here, ahead of placement, and every
# output's buffer is fixed on the free site nearest its pin, so that placement and repair build around it.
# Global placement removes buffers after this hook, so each port's own net is dont_touch, and DONT_BUFFER_PORTS
# keeps the flow from buffering the ports again. The buffers themselves must not be dont_touch: timing-driven
# placement stops with RSZ-3006 when it buffers a net that ends at a dont_touch pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sites held by the taps, and by the cells fixed below
set ::held [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::held [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_free {y left right} {
  if {[dict exists $::held $y]} {
    foreach span [dict get $::held $y] {
      if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
        return 0
      }
    }
  }
  return 1
}

# fixes a cell on the free site whose centre lies nearest to x y
proc place_fixed {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] + $height / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set pitch [$row getSpacing]
    set last [expr {[$box xMax] - $width}]
    set start [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $pitch) * $pitch}]
    set start [expr {min(max($start, [$box xMin]), [$box xMin] + ($last - [$box xMin]) / $pitch * $pitch)}]
    foreach step [list $pitch -$pitch] {
      for {set left $start} {$left >= [$box xMin] && $left <= $last} {incr left $step} {
        if {[site_free [$box yMin] $left [expr {$left + $width}]]} {
          set cost [expr {$dy + abs($left + $width / 2 - $x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $left]
          }
          break
        }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 920 "port buffers: no free site for [$inst getName]"
  }
  lassign $best cost row left
  set bottom [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::held $bottom [list $left [expr {$left + $width}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the core point nearest a pin
proc core_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [pin_centre $bterm] x y
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# ports
# Clocks, ports that the constraints hold constant (scan_en, scan_mode) and inputs that drive nothing yet are
# left out. Scan stitching buffers the scan inputs once they have loads.
set outputs {}
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pin [sta::get_port_pin [get_ports [$bterm getName]]]
  if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $bterm
  } elseif {[llength [$net getITerms]]} {
    lappend inputs $bterm
  }
}

# outputs
set buffers [dict create]
# A BUFx12f drives 20 fF in 32 ps at SS, where the BUFx2 of the flow's own port buffering takes 76 ps, and the
# east outputs have the least room (421 ps output delay). Below 5 fF a BUFx6f comes within 2 ps of it.
foreach bterm $outputs {
  set port [get_ports [$bterm getName]]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  set cell [expr {$load < 5 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $port -buffer_name port_buffer]]
  $buffer rename port_buffer_[regsub -all {\W+} [$bterm getName] _]
  place_fixed $buffer {*}[core_point $bterm]
  dict set buffers $bterm $buffer
  [$bterm getNet] setDoNotTouch 1
}

# inputs
# Input paths kept 174 ps of setup slack or more at placement in run 15, and an input's model arc is the
# database's own path, so the placer places input buffers. Most west pins lie in front of bank 0 with no row
# beside them.
foreach bterm $inputs {
  set net [get_nets [[$bterm getNet] getName]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name port_buffer]]
  $buffer rename port_buffer_[regsub -all {\W+} [$bterm getName] _]
  [$bterm getNet] setDoNotTouch 1
}

# farthest output buffer
set farthest 0.0
dict for {bterm buffer} $buffers {
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  lassign [pin_centre $bterm] pin_x pin_y
  set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
}
utl::info FLW 921 "port buffers: [llength $outputs] outputs fixed within [format %.2f $farthest] um of their\
  pins, [llength $inputs] inputs buffered"

# core reset synchronizer
# The register that gates the handshake outputs of the west and the east edge launches the worst output paths.
# It stands on the line between those pins, where each path's length is in proportion to the time that its
# output leaves it after the clock edge (480 ps west, 396 ps east), so that both paths need the same speed.
# It also stays away from the clock pin: the tree reaches a register by the clock pin only from its root
# among the sinks, and a lone one there had the latest arrival of the tree (455.8 ps, run 15).
set die [$block getDieArea]
set reach [dict create]
foreach bterm $outputs {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
  foreach cell [get_fanin -to [get_ports [$bterm getName]] -startpoints_only -flat -only_cells] {
    dict lappend reach $cell [list $edge $bterm]
  }
}
set gates {}
dict for {cell reached} $reach {
  set edges [lmap entry $reached {lindex $entry 0}]
  if {"west" in $edges && "east" in $edges} {
    lappend gates $cell $reached
  }
}
if {[llength $gates] != 2} {
  utl::error FLW 922 "port buffers: [expr {[llength $gates] / 2}] registers gate outputs on both the west and\
    the east edge, one expected"
}
lassign $gates last reached

# mean pin and least required time of each edge
foreach edge {west east} {
  set sum_x($edge) 0.0
  set sum_y($edge) 0.0
  set count($edge) 0
  set required($edge) inf
}
foreach entry $reached {
  lassign $entry edge bterm
  if {$edge eq "other"} {
    continue
  }
  lassign [pin_centre $bterm] pin_x pin_y
  set sum_x($edge) [expr {$sum_x($edge) + $pin_x}]
  set sum_y($edge) [expr {$sum_y($edge) + $pin_y}]
  incr count($edge)
  set path [find_timing_paths -from $last -to [get_ports [$bterm getName]] -path_delay max]
  set required($edge) [expr {min($required($edge), [$path data_required_time])}]
}
set share [expr {$required(west) / ($required(west) + $required(east))}]
set x [expr {$sum_x(west) / $count(west) + $share * ($sum_x(east) / $count(east) - $sum_x(west) / $count(west))}]
set y [expr {$sum_y(west) / $count(west) + $share * ($sum_y(east) / $count(east) - $sum_y(west) / $count(west))}]

# its first stage drives its D
set first [get_fanin -to [get_pins -of_objects $last -filter "lib_pin_name == D"] -startpoints_only -flat -only_cells]
foreach cell [concat [list $last] $first] {
  set inst [sta::sta_to_db_inst $cell]
  place_fixed $inst $x $y
  lassign [$inst getLocation] inst_x inst_y
  utl::info FLW 923 [format "port buffers: %s fixed at %.2f %.2f um" [get_full_name $cell] \
    [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]]
}
