# port registers
# Port budgets count from the mean clock arrival, so every core_clk register on a west, east or scan port path
# must clock within port_clock_window of that mean. A clock gate whose enable comes from a port is such a
# register too, and the tree builder puts it ahead of its flops by the whole depth of its own subtree.
set port_clock_window 30

proc late_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] && [string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# the net at the top of a buffer chain: the clock port's net or a gate's output
# clock_net_driver comes from macro_clocks.tcl
proc clock_source {net} {
  while {1} {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# sinks below a net, and the buffers and dummy loads in between
proc clock_tree_below {net} {
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend cells $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [clock_tree_below [$output getNet]] below_sinks below_cells
      lappend sinks {*}$below_sinks
      lappend cells $inst {*}$below_cells
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $cells]
}

# clock nets with the arrival at their driver
proc clock_candidates {} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_net_driver $net]
    # a buffer made smaller for idle power, or one that serves far sinks, is no tap for a gate
    if {$driver eq "NULL" || [string match {BUFx[46]*} [[[$driver getInst] getMaster] getName]]
        || [string match clkfar_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net [late_arrival $driver] $x $y [clock_source $net]]
  }
  return $candidates
}

# A long branch on a clock net costs about 0.25 ps a micron at the slow corner.
proc nearest_clock_net {candidates source x y target reach} {
  set best ""
  set best_error 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y net_source
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$net_source ne $source || $distance > $reach} {
      continue
    }
    set error [expr {abs($arrival + 0.25e-3 * $distance - $target)}]
    if {$error < $best_error} {
      set best [list $net [expr {$arrival + 0.25e-3 * $distance}]]
      set best_error $error
    }
  }
  return $best
}

# location clusters, halved across their longer side
proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::port_gate_sinks && $width + $height <= $::port_gate_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc port_registers {} {
  set cells [get_fanout -from [get_ports {desc_* xfm_* scan_in*} -filter "direction == input"] \
    -endpoints_only -only_cells -flat]
  lappend cells {*}[get_fanin -to [get_ports {desc_* xfm_* scan_out*} -filter "direction == output"] \
    -startpoints_only -only_cells -flat]
  set core [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set core [get_full_name $pin] 1
  }
  set iterms {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {[dict exists $core [get_full_name $pin]] || [string match ICG* [get_property $cell ref_name]]} {
        lappend iterms [sta::sta_to_db_pin $pin]
      }
    }
  }
  return [lsort -unique $iterms]
}

set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
estimate_parasitics -placement
set mean [register_mean]
set ports [dict create]
foreach iterm [port_registers] {
  dict set ports $iterm 1
}

# clone port gates
# A gate whose sinks are mostly port registers is moved below its own buffers: they are lifted onto its clock
# net, and each leaf gets a copy of the gate that drives the leaf's flops directly (the original gate takes
# the first leaf). A leaf too large for one gate is split by location. The strongest gate keeps its own
# delay near 30 ps and the clock slew at its flops under 40 ps at the slow corner.
set port_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::port_gate_sinks 24
set ::port_gate_span 30000
set gates {}
set lifted {}
foreach iterm [dict keys $ports] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  lassign [clock_tree_below $output] sinks cells
  set port_sinks 0
  set leaves [dict create]
  foreach sink $sinks {
    if {[dict exists $ports $sink]} {
      incr port_sinks
    }
    lassign [$sink getAvgXY] found x y
    dict lappend leaves [$sink getNet] [list $sink $x $y]
  }
  if {2 * $port_sinks <= [llength $sinks]} {
    continue
  }

  foreach load [$output getITerms] {
    if {[lsearch -exact $cells [$load getInst]] >= 0} {
      $load disconnect
      $load connect $clock_net
    }
  }
  lappend lifted {*}$cells

  set index 0
  dict for {leaf located} $leaves {
    set tap [expr {$leaf eq $output ? $clock_net : $leaf}]
    foreach cluster [split_sinks $located] {
      if {$index == 0} {
        $gate swapMaster $port_gate_master
        set clone $gate
        set net $output
      } else {
        set clone [odb::dbInst_create $block $port_gate_master "[$gate getName]_$index" 0 [$gate getModule]]
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
      }
      [$clone findITerm CLK] disconnect
      [$clone findITerm CLK] connect $tap
      set total_x 0
      set total_y 0
      foreach sink $cluster {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr total_x $x
        incr total_y $y
      }
      set count [llength $cluster]
      $clone setLocation [expr {$total_x / $count - [$port_gate_master getWidth] / 2}] \
        [expr {$total_y / $count - [$port_gate_master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      lappend gates $clone
      dict set ports [$clone findITerm CLK] 1
      incr index
    }
  }
  puts [format "port_clocks: %s drove %d sinks (%d on port paths) through %d buffers and loads, now %d gates" \
    [$gate getName] [llength $sinks] $port_sinks [llength $cells] $index]
}

# enable and scan enable nets
# Both now reach every copy. The scan enable is held low in these constraints, so it is buffered with the
# case analysis lifted, as before the tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# gate clock pins
# A gate sits ahead of its flops by its own delay, so its clock pin goes where the gate and its latest flop
# lie either side of the mean, if an ungated net within reach comes nearer that than its leaf. A net takes
# at most three gates, since each adds a load that moves its arrival.
set delays [dict create]
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set candidates [clock_candidates]
  set taps [dict create]
  foreach gate $gates {
    dict incr taps [[$gate findITerm CLK] getNet]
  }
  foreach gate $gates {
    set latest 0.0
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$sink isOutputSignal]} {
        set latest [expr {max($latest, [late_arrival $sink])}]
      }
    }
    set clock [$gate findITerm CLK]
    set arrival [late_arrival $clock]
    dict set delays $gate [expr {$latest - $arrival}]
    set target [expr {$mean - [dict get $delays $gate] / 2}]
    lassign [$clock getAvgXY] found x y
    set open {}
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      if {![dict exists $taps $net] || [dict get $taps $net] < 3} {
        lappend open $candidate
      }
    }
    set best [nearest_clock_net $open $root $x $y $target 60000]
    if {$best ne "" && abs([lindex $best 1] - $target) + 5 < abs($arrival - $target)} {
      dict incr taps [$clock getNet] -1
      dict incr taps [lindex $best 0]
      $clock disconnect
      $clock connect [lindex $best 0]
    }
  }
}

# delay ahead of early gates
# Where no ungated net within reach arrives late enough, a BUFx2 goes between the gate's clock pin and its
# tap, one a pass, until the gate and its latest flop lie either side of the mean. The buffers stand beside
# the gate.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed [dict create]
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set short [expr {$mean - [dict get $delays $gate] / 2 - [late_arrival $clock]}]
    if {$short <= $port_clock_window / 2} {
      continue
    }
    set name "[$gate getName]_delay_$pass"
    set buffer [odb::dbInst_create $block $delay_master $name 0 [$gate getModule]]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$clock getNet]
    [$buffer findITerm Y] connect $output
    $clock disconnect
    $clock connect $output
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict incr delayed $gate
  }
}
puts "port_clocks: [dict size $delayed] gates behind [tcl::mathop::+ 0 {*}[dict values $delayed]] delay buffers"

# lifted buffers that drive nothing
set live [dict create]
foreach cell $lifted {
  dict set live $cell 1
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach cell [dict keys $live] {
    if {![dict exists $live $cell]} {
      continue
    }
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set unused [list $cell]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [dict exists $live $inst] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend unused $inst
      } elseif {![$load isOutputSignal]} {
        set unused {}
        break
      }
    }
    foreach inst $unused {
      dict unset live $inst
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[llength $unused]} {
      odb::dbNet_destroy $net
      set found 1
    }
  }
}
estimate_parasitics -placement
puts "port_clocks: $removed lifted buffers and dummy loads removed"
foreach gate $gates {
  puts [format "port_clocks: %s on %s at %+.1f ps, %d sinks, the latest %.1f ps later" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [expr {[late_arrival [$gate findITerm CLK]] - $mean}] \
    [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] [dict get $delays $gate]]
}

# single port registers
# A flop beyond the window moves to the net of its own gate's subtree, or of the ungated tree, whose
# driver lies nearest the mean.
set mean [register_mean]
set candidates [clock_candidates]
set moved 0
foreach iterm [dict keys $ports] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set arrival [late_arrival $iterm]
  if {abs($arrival - $mean) <= $port_clock_window} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best [nearest_clock_net $candidates [clock_source [$iterm getNet]] $x $y $mean 100000]
  if {$best eq "" || [lindex $best 0] eq [$iterm getNet] || abs([lindex $best 1] - $mean) >= abs($arrival - $mean)} {
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  incr moved
  puts [format "port_clocks: %s/%s from %+.1f ps to the net %s at %+.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {$arrival - $mean}] [[lindex $best 0] getName] [expr {[lindex $best 1] - $mean}]]
}
estimate_parasitics -placement

# result
set mean [register_mean]
set worst 0.0
set outside 0
foreach iterm [dict keys $ports] {
  set offset [expr {[late_arrival $iterm] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $port_clock_window} {
    incr outside
    puts [format "port_clocks: %+.1f ps %s/%s" $offset [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
puts [format "port_clocks: %d port registers, %d gates, %d flops moved, worst %+.1f ps from the mean of %.1f ps, %d beyond %d ps" \
  [dict size $ports] [llength $gates] $moved $worst $mean $outside $port_clock_window]
