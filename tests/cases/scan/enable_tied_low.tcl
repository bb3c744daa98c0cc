# The 500th flop of chain 3 gets its scan enable from a tie-low cell. Every link still traces, so only the
# simulation can find it.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set k 0} {$k < 499} {incr k} {
  set net [[[lindex [scan_loads $net] 0 1] findITerm QN] getNet]
}
set flop [lindex [scan_loads $net] 0 1]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
