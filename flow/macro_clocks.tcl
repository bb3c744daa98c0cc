# macro clock pins
# The flops that write a macro hang behind clock gates and clock later or earlier than the ungated tree's
# leaves, and a macro needs 50 ps of input hold. Each macro therefore joins the net of the ungated tree whose
# arrival lies nearest a target ahead of its earliest writing flop, among the nets within reach of its clock
# pin. The writes lose that lead from their setup time, and the reads, the slower side, gain it.
set ::macro_clock_lead 40
set ::macro_clock_reach 60000

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated_net {net root} {
  if {[$net getName] eq $root} {
    return 1
  }
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return 0
  }
  return [ungated_net $input $root]
}

proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# candidate nets and their arrivals
set candidates {}
set root [lindex [lindex $::macro_clock_pins 0] 1]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_net $net $root]} {
    continue
  }
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lassign [$inst getLocation] x y
  lappend candidates [list $net $arrival $x $y]
}

set flops {}
foreach cell [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set flops [get_full_name $cell] 1
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name root
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # writing flops
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set clocks {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![dict exists $flops [get_full_name $cell]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend clocks $clock_pin
    }
  }
  set writers [earliest_arrival $clocks]
  if {$writers eq ""} {
    error "macro_clocks: no clocked flops write $inst_name"
  }
  set target [expr {$writers - $::macro_clock_lead}]

  set best ""
  set best_error 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::macro_clock_reach} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "macro_clocks: no ungated clock net within reach of $inst_name"
  }
  lassign $best net arrival x y
  $pin connect $net
  puts [format "macro_clocks: %s/clk on %s, arrival %.1f ps, earliest writer %.1f ps, %.1f um from its driver" \
    $inst_name [$net getName] $arrival $writers [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]]
}
