#!/usr/bin/env bash
# usage: scan_shift.sh DATABASE OUTPUT_DIR [EDIT_TCL]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath -ms "$1")
out=$(realpath -ms "$2")
edit=${3:+$(realpath -ms "$3")}
start=$SECONDS
rm -rf "$out"
mkdir -p "$out"
log=$out/scan_shift.log

fail() {
  echo "scan_shift: FAIL: $*" | tee -a "$log"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"

# chains traced in the database, and its netlist
SCAN_ODB=$odb SCAN_OUT=$out SCAN_EDIT=$edit \
  openroad -exit -no_splash "$root/scripts/scan_chains.tcl" >"$out/openroad.log" 2>&1 \
  || fail "openroad stopped, see $out/openroad.log"
[ -s "$out/chains.txt" ] && [ -s "$out/netlist.v" ] && [ -f "$out/problems.txt" ] && [ -f "$out/off_chain.txt" ] \
  || fail "openroad wrote no chain table or netlist, see $out/openroad.log"

# cell models from the kit's Liberty, which leaves out the clock gate
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for file in $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$file" ] || fail "no Liberty file $file"
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" >"$out/yosys.log" 2>&1 \
  || fail "yosys stopped, see $out/yosys.log"

# The simulation runs in Verilator because Icarus needs minutes for every thousand shift cycles at this
# size. Its C++ is built without optimization, which cuts the build from twelve minutes to four and costs
# about a second of run time.
verilator --binary --timing -j 2 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/verilator" -o scan_shift \
  "$root/tb/scan/scan_shift_tb.sv" "$out/netlist.v" "$out/cells.v" "$root"/tb/cells/*.sv "$root"/tb/ram/*.sv \
  >"$out/verilator.log" 2>&1 || fail "verilator build stopped, see $out/verilator.log"
"$out/verilator/scan_shift" +chains="$out/chains.txt" >"$out/sim.log" 2>&1 \
  || fail "simulation stopped, see $out/sim.log"
summary=$(grep "^scan_shift_tb: cycles" "$out/sim.log") || fail "simulation gave no summary, see $out/sim.log"
read -r cycles checked mismatches <<<"$(echo "$summary" | awk '{print $3, $5, $7}')"

# verdict
mapfile -t problems <"$out/problems.txt"
while read -r line; do
  problems+=("${line#scan_shift_tb: }")
done < <(grep "^scan_shift_tb: chain .* mismatches\|^scan_shift_tb: FAIL" "$out/sim.log")
[ "$checked" -gt 0 ] || problems+=("no bit was compared")

read -r chains shortest longest flops <<<"$(awk '$2 >= 0 {n++; s += $2; if (min == "" || $2 < min) min = $2; if ($2 > max) max = $2}
  END {print n + 0, min + 0, max + 0, s + 0}' "$out/chains.txt")"
inverting=$(awk '$2 >= 0 && $3 == 1 {printf "%s%s", sep, $1; sep = ","} END {if (!sep) printf "none"}' "$out/chains.txt")
clocks=$(awk '$2 >= 0 {n[$4]++} END {for (c in n) printf "%s%d on %s", (sep++ ? ", " : ""), n[c], c}' "$out/chains.txt")
minutes=$(( (SECONDS - start) / 60 ))
seconds=$(( (SECONDS - start) % 60 ))

{
  if [ ${#problems[@]} -eq 0 ]; then
    echo "scan_shift: PASS"
  else
    echo "scan_shift: FAIL: $(printf '%s, ' "${problems[@]}" | sed 's/, $//')"
  fi
  echo "scan_shift: database $odb${edit:+ edited by $edit}"
  echo "scan_shift: $chains of 16 chains reach their outputs ($clocks), $shortest to $longest flops a chain, $flops flops on them, inverting chains: $inverting"
  echo "scan_shift: off the chains by design: $(wc -l <"$out/off_chain.txt") reset synchronizer flops ($(sed 's/\\//g; s/\$_DFF.*//' "$out/off_chain.txt" | paste -sd' '))"
  echo "scan_shift: $cycles shift cycles at 10 ns, $checked scan_out bits compared, $mismatches mismatches, ${minutes} min ${seconds} s"
} | tee -a "$log"

[ ${#problems[@]} -eq 0 ]
