source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_place: FAIL $message"
}

# constraints that match nothing
# The mode's file is read into the placed design with the object queries watched for empty results.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::watched_COMMAND {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      fail "[info script] line [sta::sdc_file_line]: COMMAND $args matches nothing"
    }
    return $result
  }]
}

if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
foreach command $queries {
  rename ::$command {}
  rename ::watched_$command ::$command
}

# unconstrained endpoints
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes no clock edge through the gate,
# so the registers behind gates are only judged in func.
if {$mode ne "func"} {
  puts "check_place: $mode: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  exit
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup -> count]} {
  fail "$count unconstrained endpoints"
  puts $setup
}
foreach problem {"no clock" "multiple clocks" "combinational loop"} {
  if {[string match "*$problem*" $setup]} {
    fail "check_setup reports $problem"
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros placed, 6 expected"
}

# placement legality, macros' keep-outs included
# Cells are legalized only in detailed placement, so on the globally placed database legality and the
# grid's reach to every cell are left to the full placement run.
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
if {$legalized} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
} else {
  puts "check_place: legality and grid reach not judged before detailed placement"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
      if {$open <= 10} {
        puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}
foreach net [expr {$legalized ? {VDD VSS} : {}}] {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/check_place_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_place: $mode: FAIL ([llength $failures] problems)"
} else {
  puts "check_place: $mode: PASS"
}
