source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CLOCK_ODB)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "clock_report: $database, parasitics from $parasitics, slow corner"

proc summary {label pins {outliers 0}} {
  set arrivals {}
  set clocked {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
      lappend clocked $pin
    }
  }
  if {![llength $arrivals]} {
    puts [format "clock_report: %-28s no clocked pins" $label]
    return
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach arrival $sorted {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $sorted]}]
  puts [format "clock_report: %-28s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
    $label [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {$outliers} {
    set shown 0
    foreach pin $clocked arrival $arrivals {
      if {abs($arrival - $mean) > 30.0 && $shown < 8} {
        puts [format "clock_report:     %+7.1f ps  %s" [expr {$arrival - $mean}] [get_full_name $pin]]
        incr shown
      }
    }
  }
}

# insertion delay at every register and macro clock pin
foreach clock {core_clk apb_clk} {
  summary "$clock registers" [all_registers -clock $clock -clock_pins]
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
summary "core_clk macros" $macro_pins

# registers on port paths
proc port_registers {ports direction} {
  set pins {}
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}
summary "west inputs (desc_*)" [port_registers [get_ports desc_* -filter "direction == input"] in] 1
summary "west output (desc_ready)" [port_registers desc_ready out] 1
summary "east inputs (xfm_ready)" [port_registers xfm_ready in] 1
summary "east outputs (xfm_*)" [port_registers [get_ports xfm_* -filter "direction == output"] out] 1
summary "apb inputs" [port_registers [get_ports apb_* -filter "direction == input"] in] 1
summary "apb outputs" [port_registers [get_ports apb_* -filter "direction == output"] out] 1
report_clock_skew
