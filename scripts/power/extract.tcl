read_db $::env(POWER_ODB)

# extraction of an unrouted database would give every net zero wire
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "extract: FAIL $::env(POWER_ODB) has no routed nets"
  exit 1
}

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
puts "extract: $routed routed nets"
