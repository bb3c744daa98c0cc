set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

# typical corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    puts "power_ratios: FAIL no parasitic annotation report"
    exit 1
  }

  # Drivers with no load are listed too: the tree's dummy loads and the unread inputs. Their nets have no
  # wire, so there is nothing to annotate.
  set unannotated 0
  foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      incr unannotated
      continue
    }
    if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      continue
    }
    incr unannotated
  }
  set nets [llength [get_nets -hierarchical *]]
  puts "power_ratios: parasitics from $::env(POWER_SPEF), $unannotated of $nets nets without"
  if {$unannotated > 0.01 * $nets} {
    puts "power_ratios: FAIL more than 1% of the nets have no parasitics"
    incr failures
  }
} else {
  # Before the clock tree each clock is one unbuffered net, whose propagated slew would inflate the
  # internal power of every register, so the clocks stay ideal.
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power_ratios: parasitics estimated from placement, a development figure only"
}

# windows
set windows {}
set file [open $::env(POWER_WINDOWS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(\w+)\s+([\d.]+)\s+([\d.]+)\s*$} $line -> name start end] || $end <= $start} {
    puts "power_ratios: FAIL unreadable window line: $line"
    exit 1
  }
  dict set windows $name [list $start $end]
}
close $file

# Activity comes from the gate-level dump of each window. A pin left to propagation would hide the clock
# gates and the operand isolation, so nearly every pin must be annotated.
set power {}
foreach name {idle full half} {
  if {![dict exists $windows $name]} {
    puts "power_ratios: FAIL no $name window in $::env(POWER_WINDOWS)"
    exit 1
  }
  lassign [dict get $windows $name] start end
  read_vcd -scope lucerne_gme_tb/dut $::env(POWER_DUMPS)/$start-$end.vcd

  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set pins 0
  set annotated 0
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
    incr pins $count
    if {$origin eq "vcd"} {
      set annotated $count
    }
  }
  puts [format "power_ratios: %s %.3f to %.3f ns, %d of %d pins annotated (%.1f%%)" \
    $name $start $end $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
  if {$annotated < 0.95 * $pins} {
    puts "power_ratios: FAIL fewer than 95% of the pins annotated in the $name window"
    incr failures
  }

  # the bench must have run each clock at its SDC period
  set file [open $::env(POWER_DUMPS)/$start-$end.clocks]
  set periods [read $file]
  close $file
  foreach clock {core_clk apb_clk} {
    set expected [sta::time_ui_sta [get_property [get_clocks $clock] period]]
    if {![dict exists $periods $clock] || abs([dict get $periods $clock] * 1e-9 / $expected - 1.0) > 0.01} {
      puts "power_ratios: FAIL $clock in the $name dump is not at its SDC period of [expr {$expected * 1e9}] ns"
      incr failures
    }
  }

  # total, sequential, combinational, clock, macro and pad groups, each as internal, switching, leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  dict set power $name [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  puts [format "power_ratios: %s standard-cell power %.3f mW (macros %.3f mW left out)" \
    $name [expr {1e3 * [dict get $power $name]}] [expr {1e3 * [lindex $groups 19]}]]
}

# ratios against full load
foreach {name limit} {idle 0.15 half 0.70} {
  set ratio [expr {[dict get $power $name] / [dict get $power full]}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  puts [format "power_ratios: %s over full %.1f%%, at most %.0f%%: %s" $name [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures} {
  puts "power_ratios: FAIL"
  exit 1
}
puts "power_ratios: PASS"
