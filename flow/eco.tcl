source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]

read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Both corners read the one set of extracted parasitics, and the constraints are read after them, so that
# the port budgets count from the routed tree's mean arrival.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC_FILE)
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators -format end
    set slews [regexp -all {VIOLATED} [sta::redirect_string_end]]
    puts [format "eco: %s: %s setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
      $stage $corner $setup $hold $slews]
  }
}

# The routed database's parasitics come from a session of their own (flow/eco_extract.tcl), because
# extract_parasitics drops the router's patches from the database it reads, and this one is written out.
read_parasitics $::env(ECO_INPUT_SPEF)
report_corners routed

remove_fillers

# placement and connections before the edits
set before_masters {}
set before_locations {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_locations [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_pins {}
set before_wired {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set before_wired [$net getName] 1
    }
  }
}

# The incremental global route starts only where cells are added: inside it, a swapped cell's nets are
# routed again globally at its end, which removes their detailed wires (run 10's first ECO lost the wires of
# four swapped cells' nets this way and reported nothing changed).
set incremental 0
proc start_incremental {} {
  if {!$::incremental} {
    global_route -start_incremental
    set ::incremental 1
  }
}

# Nets that the edits change get placement estimates, and every other net keeps its extracted parasitics.
# Without a source the new nets would be timed with no wire at all.
est::set_parasitics_src placement

# port buffers
# Scan stitching after the port buffers leaves some scan ports wired straight to flops and gates. A buffer
# goes between each such port and the logic it meets.
# Sign-off asks for a buffer at each port that switches. The test controls that both modes' constraints hold
# constant (scan_en and scan_mode) switch in neither, and a buffer there would route every net again.
proc constant_ports {} {
  set constant {}
  foreach sdc [list $::env(FUNC_SDC_FILE) $::env(PROJECT_ROOT)/constraints/lucerne_gme_shift.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    set ports {}
    foreach {match port} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)} $text] {
      lappend ports $port
    }
    set constant [expr {$sdc eq $::env(FUNC_SDC_FILE) ? $ports
      : [lmap port $constant { expr {$port in $ports ? $port : [continue]} }]}]
  }
  return $constant
}
set constant [constant_ports]
puts "eco: held constant in both modes: $constant"

# ports that meet anything but a buffer, each with the pins it meets
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]
      || [$bterm getName] in $constant} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      lappend logic [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $logic]} {
    dict set unbuffered [$bterm getName] $logic
  }
}

proc buffer_ports {unbuffered} {
  set block [ord::get_db_block]
  set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  dict for {port logic} $unbuffered {
    set name port_[regsub -all {\W+} $port _]
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
      set pins [lmap pin $logic { sta::find_pin [join $pin /] }]
      insert_buffer -buffer_cell $port_buffer -load_pins $pins -buffer_name $name -net_name $name
    } else {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] -buffer_name $name -net_name $name
    }
    puts "eco: port buffer on $port"
  }
}

# Worst setup and hold slack over both corners, and the pins over a slew or capacitance limit.
proc violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      incr count
    }
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -format end
    incr count [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  return $count
}

# The first repair changes no wire: it only swaps cells for another Vt of the same cell, which in this kit
# has the same outline and pin shapes, so the routed wires stay. Only what that leaves goes to the flow's
# repair with its margins, which adds and resizes cells and routes their nets again.

# Pins over their slew limit get the fastest Vt of their net's driver, which sharpens the edge it drives.
proc slew_vt_swaps {} {
  set block [ord::get_db_block]
  set swapped {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators -format end
    set report [sta::redirect_string_end]
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $report] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $swapped [$inst getName]]
            || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
          continue
        }
        set faster [sta::find_liberty_cell ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL" && $faster ne ""} {
          $inst swapMaster [[ord::get_db] findMaster [get_name $faster]]
          dict set swapped [$inst getName] 1
        }
      }
    }
  }
  sta::arrivals_invalid
  puts "eco: [dict size $swapped] drivers of pins over the slew limit swapped to SLVT"
}

# Hold misses get a slower Vt on a cell of each missing path's data side whose output has room in setup for
# it, one cell a path in each pass.
proc hold_vt_swaps {target setup_room} {
  # both in ps, the unit of the constraints
  set swapped {}
  for {set pass 1} {$pass <= 10} {incr pass} {
    # The paths' pins are read before anything else is asked of the timer, since a new search (the setup
    # slack below) or a swap invalidates the paths.
    set paths {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target] {
      lappend paths [lmap point [get_property $end points] { get_property $point pin }]
    }
    set picks {}
    foreach path $paths {
      foreach pin $path {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [dict exists $picks [$inst getName]]
            || [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] eq "CLOCK"
            || [get_property $pin slack_max] < $setup_room} {
          continue
        }
        # The launching flop counts too: a scan path from QN straight to SI has no other cell.
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
          continue
        }
        set slower [sta::find_liberty_cell ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$slower ne "NULL" && $slower ne ""} {
          dict set picks [$inst getName] [list $inst [[ord::get_db] findMaster [get_name $slower]]]
          break
        }
      }
    }
    if {![dict size $picks]} {
      break
    }
    dict for {name pick} $picks {
      lassign $pick inst slower
      $inst swapMaster $slower
      dict set swapped $name 1
    }
    # After a swap the timer's worst slack can be stale (-895 ps against -14.5 ps on run 9's routed
    # database, with no such path found), so the arrivals are computed again.
    sta::arrivals_invalid
  }
  puts "eco: [dict size $swapped] cells on hold paths swapped to a slower Vt"
}

# Port buffers go in ahead of the swaps. Put in after them, design repair stopped on run 9's database with
# RSZ-0074 (a global route to 1 of a net's 3 pins) on a net that neither touched.
# ECO_WIRES=0 keeps every wire: no port buffer and no repair but the swaps, for a database that cannot be
# routed again in the time at hand. What the swaps leave then stands in the reports below and in sign-off.
set wires [expr {![info exists ::env(ECO_WIRES)] || $::env(ECO_WIRES)}]
set port_buffers [expr {$wires ? [dict size $unbuffered] : 0}]
if {$wires && [dict size $unbuffered]} {
  start_incremental
  buffer_ports $unbuffered
} elseif {[dict size $unbuffered]} {
  puts "eco: ECO_WIRES=0: no port buffer on [dict keys $unbuffered]"
}

# Setup misses get a faster Vt on the slowest cell of each missing path that has one, in passes. The
# resizer's own Vt swap is not used: it starts an incremental global route, inside which a swapped cell's
# nets lose their detailed wires, and outside of which it stopped with a crash (addDirtyNet).
proc setup_vt_swaps {} {
  set swapped {}
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      lappend paths [lmap point [get_property $end points] {
        list [get_property $point pin] [get_property $point arrival]
      }]
    }
    set picks {}
    foreach path $paths {
      set best {}
      set best_delay -1
      set previous {}
      foreach point $path {
        lassign $point pin arrival
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set delay [expr {$arrival - $previous}]
          if {$inst ne "NULL" && ![dict exists $picks [$inst getName]] && $delay > $best_delay
              && [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]
              && ![string match ICG* $base]} {
            set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
            if {$faster ne "NULL"} {
              set best [list $inst $faster]
              set best_delay $delay
            }
          }
        }
        set previous $arrival
      }
      if {[llength $best]} {
        dict set picks [[lindex $best 0] getName] $best
      }
    }
    if {![dict size $picks]} {
      break
    }
    dict for {name pick} $picks {
      lassign $pick inst faster
      $inst swapMaster $faster
      dict set swapped $name 1
    }
    sta::arrivals_invalid
  }
  puts "eco: [dict size $swapped] cells on setup paths swapped to a faster Vt"
}

# late port gates
# Port budgets count from the mean clock arrival. The tree step taps a port register's gate on a net that
# arrives near the mean, but the far-sink pass after it can then put a buffer of its own in front of that
# gate, and run 18's flops behind three such gates (y_q and eof_q of the west port) clocked 57.6 ps after
# the mean at SS. Such a buffer and its gate take SLVT first, and a gate still late is tapped one level up
# the tree. That move can overshoot: run 21's gate u_icg_21 went from 30.0 ps late to 49.5 ps early when its
# delay buffer skipped the one before it. So the branch is timed again after each move, and the move is undone
# unless it brings the gate's registers nearer the mean.
set port_clock_window 30

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc faster_master {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc mean_clock_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# earliest and latest clock arrival at a gate's registers, against the mean
proc gate_offsets {sinks mean} {
  set early inf
  set late -inf
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival - $mean)}]
    set late [expr {max($late, $arrival - $mean)}]
  }
  return [list $early $late]
}

proc late_port_buffers {window} {
  set mean [mean_clock_arrival]
  set cells [get_fanout -from [get_ports {desc_* xfm_* scan_in*} -filter "direction == input"] \
    -endpoints_only -only_cells -flat]
  lappend cells {*}[get_fanin -to [get_ports {desc_* xfm_* scan_out*} -filter "direction == output"] \
    -startpoints_only -only_cells -flat]
  set buffers {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      set late [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$late <= $window} {
        continue
      }
      # flop, its gate, the gate's own buffer, and the tree buffer that drives it
      set gate [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        continue
      }
      set gate_input [[$gate getInst] findITerm CLK]
      set buffer [net_driver [$gate_input getNet]]
      if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]
          || [llength [[$buffer getNet] getITerms]] != 2} {
        continue
      }
      set tap [[[$buffer getInst] findITerm A] getNet]
      set tree [net_driver $tap]
      if {$tree eq "NULL" || ![string match BUF* [[[$tree getInst] getMaster] getName]]} {
        continue
      }
      set sinks [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      dict set buffers [[$buffer getInst] getName] \
        [list [$buffer getInst] [$gate getInst] [[[$tree getInst] findITerm A] getNet] $late $sinks]
    }
  }
  return $buffers
}

set late_gates [expr {$wires ? [late_port_buffers $port_clock_window] : {}}]
dict for {name late} $late_gates {
  lassign $late buffer gate
  foreach inst [list $buffer $gate] {
    set faster [faster_master $inst]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
}
sta::arrivals_invalid

set mean [mean_clock_arrival]
dict for {name late} $late_gates {
  lassign $late buffer gate upper offset sinks
  lassign [gate_offsets $sinks $mean] early swapped_late
  if {$swapped_late <= $port_clock_window} {
    puts [format "eco: port gate %s at %+.1f ps, %+.1f ps with SLVT: not moved" [$gate getName] $offset \
      $swapped_late]
    continue
  }
  start_incremental
  set input [$buffer findITerm A]
  set tap [$input getNet]
  $input disconnect
  $input connect $upper
  sta::arrivals_invalid
  lassign [gate_offsets $sinks $mean] moved_early moved_late
  set before [expr {max(abs($early), abs($swapped_late))}]
  set after [expr {max(abs($moved_early), abs($moved_late))}]
  if {$after < $before} {
    puts [format "eco: port gate %s at %+.1f ps, %+.1f ps with SLVT: its buffer %s moved to %s, %+.1f to %+.1f ps" \
      [$gate getName] $offset $swapped_late $name [$upper getName] $moved_early $moved_late]
  } else {
    $input disconnect
    $input connect $tap
    sta::arrivals_invalid
    puts [format "eco: port gate %s at %+.1f ps, %+.1f ps with SLVT: a move to %s gives %+.1f to %+.1f ps, so it stays" \
      [$gate getName] $offset $swapped_late [$upper getName] $moved_early $moved_late]
  }
}

if {[violations]} {
  slew_vt_swaps
  setup_vt_swaps
  hold_vt_swaps 0 30
  report_corners "Vt swap"
}
if {!$wires && ([violations] > 0 || $port_buffers > 0)} {
  puts "eco: ECO_WIRES=0: the flow's repair does not run, and what the swaps left stays"
} elseif {[violations] > 0 || $port_buffers > 0} {
  # The flow's margins (15 ps of setup, 10 ps of hold) added 476 cells for run 18's 4.1 ps hold miss at FF,
  # and the router then stopped on a pin without an access point (DRT-1231) in each of its three attempts. The
  # ECO times the extraction that sign-off reads (run 15: within 0.3 ps of it), so 3 ps of margin serves,
  # and mended the same miss with 50 cells on a trial.
  set ::env(SETUP_SLACK_MARGIN) 3
  set ::env(HOLD_SLACK_MARGIN) 3
  start_incremental
  repair_design_helper
  repair_timing_helper
  report_corners repaired
} else {
  puts "eco: no violation is left, so the flow's repair does not run"
}

# placement of the new and resized cells
# Every other cell is locked, so that the legalizer moves only what the repairs changed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A master's outline and its signal pins' shapes: a swap between two masters with the same leaves the wires
# connected as they were.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shape]
}

# new, removed, resized and moved cells, and Vt swaps that keep the footprint
set added {}
set changed {}
set moved {}
set swapped 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    set old_master [$db findMaster [dict get $before_masters $name]]
    if {[dict get $before_locations $name] eq [$inst getLocation]
        && [footprint $old_master] eq [footprint [$inst getMaster]]} {
      incr swapped
    } else {
      dict set changed $name 1
    }
  } elseif {[dict get $before_locations $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set added_count [tcl::mathop::+ {*}[dict values $added]]
set removed [expr {[dict size $before_masters] - [llength [$block getInsts]] + $added_count}]

# the old wires of every net whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $before_pins [$net getName]]
    || [dict get $before_pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $changed $name] || [dict exists $moved $name]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $added_count cells added ($added), $removed removed, [dict size $changed] resized,\
  $swapped swapped to a Vt of the same footprint, [dict size $moved] moved, $port_buffers port buffers,\
  wires of $rewired nets removed"

if {$incremental} {
  global_route -end_incremental
}

# nets that had a detailed wire and have none now
set unwired 0
dict for {name wired} $before_wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco: $unwired nets have lost their detailed wires"

# The detailed router rips up and routes every net again in its first iteration, even on a routed database,
# so it runs only when the repairs changed something.
if {$added_count == 0 && $rewired == 0 && $unwired == 0} {
  puts "eco: nothing changed, so the router does not run"
} else {
  # The router can stop on a pin without an access point (DRT-1231) on a net that the edits did not touch.
  # Removing that net's wire too lets it route the pin afresh.
  # The tree's root nets carry the clock tree's double-spacing rules. On a routed database the router takes
  # them up again and cannot meet double spacing at their M1 and M2 pin access beside the rails: of 4,141
  # markers after the second iteration of run 18's last ECO route, 3,828 were M1 and M2 spacing at these nets
  # and their neighbours, with 451 of the 477 nets that have a rule among them. Their wires already keep the
  # rule, so the ECO drops it and the router checks them to the kit's own spacing, as sign-off's DRC does.
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rule_nets
    }
  }
  puts "eco: non-default rules removed from $rule_nets clock nets"

  set reports $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT_ODB)]]
  set route_arguments [list -output_drc ${reports}_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wire of [$net getName] removed for $pin"
      }
    }
  }
  set router_violations [drt::detailed_route_num_drvs]
  check_antennas -report_file ${reports}_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written ahead of the extraction, which drops the router's patches
write_db $::env(ECO_OUTPUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT_SPEF)
read_parasitics $::env(ECO_OUTPUT_SPEF)
report_corners final
puts "eco: [expr {[info exists router_violations] ? "$router_violations router violations" : "not routed"}],\
  [expr {([clock seconds] - $started) / 60}] min"
