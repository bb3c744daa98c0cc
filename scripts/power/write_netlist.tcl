read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# physical-only cells have no function to simulate
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    dict set physical $name 1
  } elseif {![$master isBlock]} {
    dict set masters $name 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(POWER_DIR)/netlist.v
set out [open $::env(POWER_DIR)/masters.txt w]
puts $out [join [lsort [dict keys $masters]] "\n"]
close $out
puts "write_netlist: [dict size $masters] cell masters, [join [dict keys $physical]] left out"
