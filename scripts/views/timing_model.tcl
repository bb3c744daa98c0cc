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

# Latest and earliest arrival at each output pin for each launching clock, as the model takes its one arc
# from the latest, with the derates set aside as the model's writer sets them. The minimum model takes the
# earliest from these figures.
unset_timing_derate
set rows {}
foreach port [all_outputs] {
  set name [get_name $port]
  sta::redirect_string_begin
  report_arrival -digits 5 $name
  set text [sta::redirect_string_end]
  foreach line [split [string trim $text] \n] {
    set number {-?[0-9.]+}
    if {![regexp "^\\((\\S+) \\^\\) r ($number):($number) f ($number):($number)\$" $line -> clock rise_min rise_max \
          fall_min fall_max]} {
      utl::error FLW 930 "views: unexpected arrival line for $name: $line"
    }
    lappend rows [join [list $name rise $clock $rise_max $rise_min] \t]
    lappend rows [join [list $name fall $clock $fall_max $fall_min] \t]
  }
}
set out [open $::env(VIEWS_EARLIEST) w]
puts $out [join $rows \n]
close $out
