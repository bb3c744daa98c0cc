proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$parity ^ [string match *INV* $cell]}]]
        }
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return undriven
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# a bad-input case edits the database here
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

set chains 16
set problems {}

# follow each chain from scan_in to scan_out
set on_chain {}
set table [open $out/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inverts 0
  set end ""
  while 1 {
    if {$net eq "NULL"} {
      lappend problems "chain $chain is open after [llength $flops] flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain has [llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind target parity
    set inverts [expr {$inverts ^ $parity}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend problems "chain $chain runs into chain [dict get $on_chain [$target getName]] at [$target getName]"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend flops $target
    set inverts [expr {$inverts ^ 1}]
    set net [[$target findITerm QN] getNet]
  }

  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  set clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
  if {[llength $clocks] > 1} {
    lappend problems "chain $chain mixes [join $clocks { and }]"
  }
  set last [lindex $flops end]
  if {$last ne "" && [regexp {sync[^/]*\.stage\\?\[0\\?\]} [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }

  # a chain that does not reach its own output has no length to simulate
  set length [expr {$end eq "scan_out\[$chain\]" ? [llength $flops] : -1}]
  puts $table "$chain $length $inverts [join $clocks ,] [expr {$last eq {} ? {-} : [$last getName]}]"
}
close $table

# flops left off the chains, where only the reset synchronizers belong
set off_chain [open $out/off_chain.txt w]
set strays {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  if {[dict exists $on_chain [$inst getName]]} continue
  if {[regexp {reset\w*_sync\.stage_n\\?\[[01]\\?\]} [$inst getName]]} {
    puts $off_chain [$inst getName]
  } else {
    lappend strays [$inst getName]
  }
}
close $off_chain
if {[llength $strays] > 0} {
  lappend problems "[llength $strays] flops on no chain, such as [lindex $strays 0]"
}

set report [open $out/problems.txt w]
foreach problem $problems {
  puts $report $problem
}
close $report

# physical-only cells have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
