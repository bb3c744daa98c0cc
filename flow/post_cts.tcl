# macro clock pins
# Each macro joins the leaf net of the ungated register tree whose buffer lies nearest its clock pin.
proc ungated_leaf {net root} {
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {![$driver isOutputSignal]} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return 0
  }
  if {[$input getName] eq $root} {
    return 1
  }
  return [ungated_leaf $input $root]
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0 || ![ungated_leaf $net $root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net of $root for $inst_name"
  }
  $pin connect $best
  puts "post_cts: $inst_name/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# buffers from repair join the supplies
global_connect
