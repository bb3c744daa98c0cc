# gated branch balance
# The tree builder balances the gated branches against its own estimate of their depth. On run 12's
# placement the mean arrivals of the branches below the 266 core_clk gates spread from 406 to 499 ps at SS,
# and a late launch against an early capture cost the refit's accumulator paths up to 115 ps. A late branch
# loses a delay buffer of the tree builder above it, and an early one gets a buffer below its gate, where it
# toggles only with the gate open.
set ::balance_tolerance 12
set ::balance_buffer BUFx12_ASAP7_75t_L

proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match SDF* $master] || [string match DFF* $master] || [string match DHL* $master]} {
      lappend sinks $iterm
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[balance_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc balance_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival {iterm} {
  set pin [balance_pin $iterm]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 * 1e12 \
    * [sta::time_ui_sta 1.0]}
}

proc balance_stats {sinks} {
  set times [lmap iterm $sinks {balance_arrival $iterm}]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  list [expr {$total / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc clock_balance {} {
  set block [ord::get_db_block]
  set removed 0
  set inserted 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set flops {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops $iterm
      }
    }
    lassign [balance_stats $flops] target earliest latest
    puts [format "clock_balance: pass %d: %d flip-flops from %.1f to %.1f ps, mean %.1f ps" $pass \
      [llength $flops] $earliest $latest $target]
    set changed 0
    set locked [dict create]

    # late branches
    set candidates {}
    foreach inst [$block getInsts] {
      if {[string match *delaybuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        set sinks [balance_sinks [$output getNet]]
        if {[llength $sinks]} {
          lappend candidates [list $inst [llength $sinks] $sinks]
        }
      }
    }
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      lassign $candidate inst count sinks
      if {[dict exists $locked [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set delay [expr {[balance_arrival $output] - [balance_arrival $input]}]
      lassign [balance_stats $sinks] mean early late
      if {$mean - $delay < $target - $::balance_tolerance || $early - $delay < $earliest} {
        continue
      }
      set upstream [$input getNet]
      set downstream [$output getNet]
      # the buffers above and below it keep their place in this pass
      foreach iterm [$upstream getITerms] {
        dict set locked [[$iterm getInst] getName] 1
      }
      foreach iterm [$downstream getITerms] {
        dict set locked [[$iterm getInst] getName] 1
      }
      # an empty list would remove every buffer of the design
      set cell [get_cells -of_objects [balance_pin $output]]
      if {[llength $cell] != 1} {
        continue
      }
      rsz::remove_buffers_cmd $cell
      incr removed
      set changed 1
    }

    # early branches, the largest first
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } elseif {[string match BUF* $master] && [$inst findITerm Y] ne "NULL"} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set sinks [balance_sinks $net]
      if {[llength $sinks]} {
        lappend candidates [list $inst [llength $sinks] $sinks $output]
      }
    }
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      lassign $candidate inst count sinks output
      if {[dict exists $locked [$inst getName]]} {
        continue
      }
      set moved 0
      foreach iterm $sinks {
        if {[dict exists $locked $iterm]} {
          set moved 1
          break
        }
      }
      if {$moved} {
        continue
      }
      lassign [balance_stats $sinks] mean early late
      # a buffer after a clock driver adds about 35 ps at SS
      if {$mean + 35 > $target + $::balance_tolerance || $late + 35 > $latest} {
        continue
      }
      foreach iterm $sinks {
        dict set locked $iterm 1
      }
      lassign [$output getAvgXY] ok x y
      insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects [balance_pin $output]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbal_$inserted \
        -net_name clkbal_$inserted
      incr inserted
      set changed 1
    }
    # single early flip-flops of a net get a buffer of their own
    set early_pins [dict create]
    foreach iterm $flops {
      if {[dict exists $locked $iterm]} {
        continue
      }
      # a buffer before a single load adds about 30 ps at SS
      set time [balance_arrival $iterm]
      if {$time <= $target - $::balance_tolerance - 10 && $time + 30 <= $target + $::balance_tolerance} {
        dict lappend early_pins [[$iterm getNet] getName] $iterm
      }
    }
    dict for {name iterms} $early_pins {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $iterms]
      insert_buffer -buffer_cell $::balance_buffer -load_pins [lmap iterm $iterms {balance_pin $iterm}] \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name clkbal_$inserted -net_name clkbal_$inserted
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr inserted
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: $removed delay buffers removed, $inserted buffers added"
}
