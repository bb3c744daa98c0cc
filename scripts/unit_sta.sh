#!/usr/bin/env bash
# usage: scripts/unit_sta.sh NAME TOP
# quick unit-level timing: synthesizes the files of tb/unit/NAME.f (testbench models left out)
# to ASAP7 LVT/RVT at SS and reports the worst paths at 842 ps less uncertainty and derate
set -euo pipefail

name=$1
top=$2
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sta/$name
libs=$root/build/lib
mkdir -p "$out" "$libs"

# run-time copies of the slow-corner libraries
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in LVT RVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    [ -f "$libs/$group.lib" ] || zcat "$nldm/asap7sc7p5t_$group.lib.gz" >"$libs/$group.lib"
  done
  [ -f "$libs/SEQ_${vt}_SS.lib" ] || cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$libs/SEQ_${vt}_SS.lib"
done

files=$(sed -e 's/#.*//' "$root/tb/unit/$name.f" | awk -v r="$root" 'NF && $1 ~ /^(rtl\/|tb\/cells\/)/ {print r "/" $1}' | tr "\n" " ")
liberty_args=$(ls "$libs"/*.lib | sed 's/^/-liberty /' | tr '\n' ' ')

printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 2.0\n" >"$out/abc.constr"

yosys -q -l "$out/synth.log" -p "
  read_liberty -lib $libs/SEQ_LVT_SS.lib
  read_slang $files --top $top --blackboxed-module ICGx2_ASAP7_75t_R --ignore-assertions
  hierarchy -top $top
  synth -flatten -top $top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $libs/SEQ_LVT_SS.lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use *ASYNC*
  abc -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr -D 700 $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
  opt_clean
  tee -o $out/stat.txt stat $liberty_args
  write_verilog -noattr $out/netlist.v
"

cat >"$out/sta.tcl" <<TCL
foreach lib [glob $libs/*.lib] { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $top
create_clock -name core_clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_timing_derate -late 1.05
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_wns
report_tns
TCL
sta -no_init -exit "$out/sta.tcl" >"$out/sta.txt" 2>&1
grep -E "Chip area|Number of cells" "$out/stat.txt" | tail -2
grep -E "^wns|^tns" "$out/sta.txt"
echo "report: $out/sta.txt"
