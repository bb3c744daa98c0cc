# the 41st flops of chains 14 and 15 exchange their scan inputs, so each chain crosses into the other's clock
proc flop_at {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set k 0} {$k < $position} {incr k} {
    set net [[[lindex [scan_loads $net] 0 1] findITerm QN] getNet]
  }
  return [lindex [scan_loads $net] 0 1]
}

set core_si [[flop_at 14 40] findITerm SI]
set apb_si [[flop_at 15 40] findITerm SI]
set core_net [$core_si getNet]
set apb_net [$apb_si getNet]
$core_si disconnect
$apb_si disconnect
$core_si connect $apb_net
$apb_si connect $core_net
