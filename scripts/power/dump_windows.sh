#!/usr/bin/env bash
# usage: scripts/power/dump_windows.sh SIMULATOR PERIOD_NS WINDOWS DUMP_DIR
# one workload run a window, side by side, each stopping at the end of its window, its dump cut down to dut
# (dut_scope.awk), and the clock periods that each dump shows
set -euo pipefail

simulator=$1
period=$2
windows=$3
dumps=$4
mkdir -p "$dumps"

dump_window() {
  local name=$1 start=$2 end=$3
  local log=$dumps/$start-$end.log
  "$simulator" +test=workload +period_ns="$period" +dump_start_ns="$start" +dump_end_ns="$end" \
      +dump_file="$dumps/$start-$end.part" > "$log" 2>&1 &&
    grep -q "^power_dump: " "$log" &&
    ! grep -q "BENCH FAIL" "$log" &&
    awk -f "$(dirname "$0")/dut_scope.awk" "$dumps/$start-$end.part" > "$dumps/$start-$end.dut" &&
    awk -f "$(dirname "$0")/clock_periods.awk" "$dumps/$start-$end.dut" > "$dumps/$start-$end.clocks" &&
    mv "$dumps/$start-$end.dut" "$dumps/$start-$end.vcd" && rm "$dumps/$start-$end.part" ||
    { echo "dump_windows: $name window $start to $end ns failed, see $log"; return 1; }
}

pids=()
while read -r name start end; do
  # a dump is kept only if it was cut down to dut
  if ! head -n 1 "$dumps/$start-$end.vcd" 2> /dev/null | grep -q 'by dut_scope.awk'; then
    dump_window "$name" "$start" "$end" &
    pids+=($!)
  fi
done < <(grep -v '^ *#' "$windows")

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
