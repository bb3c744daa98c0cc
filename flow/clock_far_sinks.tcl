# far clock sinks
# A leaf cluster of the tree builder can hold a register that placement put far from the rest of its group,
# such as the first and last flop of a scan chain, which sit by their ports, or a reset synchronizer by its
# reset pin. The wire to it then exceeds the 60 ps clock slew limit once routed. Every clock pin whose slew
# at the slow corner exceeds far_sink_slew gets a buffer halfway along the wire from its driver, in up to
# three passes, so that a buffer's own input is judged again. The port registers are moved to other nets
# later, so this runs again after them.
set ::far_sink_slew 48
set ::far_sink_buffer BUFx12_ASAP7_75t_L

proc far_clock_pins {} {
  estimate_parasitics -placement
  set limit [expr {$::far_sink_slew * 1e-12 / [sta::time_ui_sta 1.0]}]
  set far [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  return $far
}

# far pins within far_sink_reach of the first pin of a group share a buffer
set ::far_sink_reach 20000

proc far_groups {iterms} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $::far_sink_reach} {
        lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return $groups
}

# A pin that stays over the limit below a buffer of this step sits too near its driver for the wire to be the
# cause, so it gets no second buffer.
proc clock_far_sinks {} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set far [far_clock_pins]
    set changed 0
    dict for {name iterms} $far {
      set net [$block findNet $name]
      set driver [clock_net_driver $net]
      if {$driver eq "NULL"} {
        set port_box [[lindex [$net getBTerms] 0] getBBox]
        set driver_x [$port_box xCenter]
        set driver_y [$port_box yCenter]
      } elseif {[string match clkfar_* [[$driver getInst] getName]]} {
        continue
      } else {
        lassign [$driver getAvgXY] ok driver_x driver_y
      }
      foreach group [far_groups $iterms] {
        set sum_x 0
        set sum_y 0
        set pins {}
        set members [lindex $group 2]
        foreach iterm $members {
          lassign [$iterm getAvgXY] ok x y
          incr sum_x $x
          incr sum_y $y
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set count [llength $members]
        set x [expr {($driver_x + $sum_x / $count) / 2}]
        set y [expr {($driver_y + $sum_y / $count) / 2}]
        set buffer "clkfar_${pass}_$added"
        insert_buffer -buffer_cell $::far_sink_buffer -load_pins $pins -location [list [ord::dbu_to_microns $x] \
          [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name $buffer
        # the command appends a number to the names given
        [[lindex $members 0] getNet] setSigType CLOCK
        incr added
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  set left [dict size [far_clock_pins]]
  puts "clock_far_sinks: $added buffers on far clock sinks, $left nets still over $::far_sink_slew ps"
}
