# Clock to output of every output but scan_out, as the routed database times it: from the clock's ideal edge
# at its port, with the pin table's output load (desc_* 4 fF, xfm_* 20 fF, apb_* 10 fF), as arcs.tcl times the
# compared ports. Writes port, edge, load and delay (ps) a line.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

create_clock -name core_clk -period 842 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  switch -glob $name {
    desc_* { lappend outputs $name core_clk 4 }
    xfm_* { lappend outputs $name core_clk 20 }
    apb_* { lappend outputs $name apb_clk 10 }
    scan_out* { continue }
    default { error "output_arcs: no load for $name" }
  }
}
foreach {name clock load} $outputs {
  set_load $load [get_ports $name]
}
# parasitics after the loads, which a reduced net model would not see otherwise
read_spef $::env(VIEWS_SPEF)
foreach {name clock load} $outputs {
  set_output_delay 0 -clock $clock [get_ports $name]
}

set rows {}
foreach {name clock load} $outputs {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay max]
    if {[llength $ends] == 0} {
      error "output_arcs: no path to $name ($edge)"
    }
    lappend rows "$name\t$edge\t$load\t[format %.2f [expr {$period - [get_property [lindex $ends 0] slack]}]]"
  }
}
set out [open $::env(VIEWS_ARCS) w]
puts $out [join $rows \n]
close $out
