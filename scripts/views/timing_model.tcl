foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# mode constraints
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model holds the block's own insertion delay, from the clock port to the registers.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lucerne_gme_$::env(VIEWS_CORNER) -cell_name lucerne_gme $::env(VIEWS_LIB)

# Latest and earliest arrival at each output, under the conditions in which the model was written: no derate,
# no port delay or load, each clock timed alone. The model's one arc per output is the latest path, and the
# minimum model takes the earliest from these figures.
unset_timing_derate
unset_output_delay [all_outputs]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set rows {}
foreach clock [all_clocks] {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side]
        if {[llength $ends] > 0} {
          lappend arrivals [format %.5f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
        }
      }
      if {[llength $arrivals] == 2} {
        lappend rows [join [list [get_name $port] $edge [get_name $clock] {*}$arrivals] \t]
      }
    }
  }
}
set out [open $::env(VIEWS_EARLIEST) w]
puts $out [join $rows \n]
close $out
