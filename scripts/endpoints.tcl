source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/3_place.sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/triage
file mkdir $out
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} > $out/paths.txt
