#!/usr/bin/env bash
# first west beat after a core reset, with the reset synchronizer model of tb/reset
# usage: reset_release.sh [--rtl DIR] [--out DIR] [--late INSTANCE]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/reset
late=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --late) late=$2; shift 2 ;;
    *) echo "reset_release: FAIL unknown option $1"; exit 1 ;;
  esac
done
mkdir -p "$out"
cd "$root"

# design files without the synthesizable synchronizer
sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    if name != "rtl/lg_reset_sync.sv":
        print(sys.argv[1] + name[len("rtl"):])
' "$rtl")

iverilog -g2012 -o "$out/reset_release.vvp" -s reset_release_tb \
  $sources tb/reset/lg_reset_sync.sv tb/ram/*.sv tb/cells/*.sv tb/reset/reset_release_tb.sv \
  >"$out/build.log" 2>&1 || { grep -v "constant selects" "$out/build.log" | tail -20; echo "reset_release: FAIL build"; exit 1; }

plusargs=()
if [ -n "$late" ]; then
  plusargs+=("+late_reset_sync=$late")
fi
timeout 120 vvp -n "$out/reset_release.vvp" "${plusargs[@]}" >"$out/run.log" 2>&1 || true

# a late name that matches no instance would test nothing
if [ -n "$late" ] && ! grep -q "^lg_reset_sync: late release in .*$late\$" "$out/run.log"; then
  echo "reset_release: FAIL no synchronizer instance matches $late"
  exit 1
fi

grep "^reset_release: \(PASS\|FAIL\)" "$out/run.log" || { echo "reset_release: FAIL no verdict"; tail -5 "$out/run.log"; exit 1; }
grep -q "^reset_release: PASS" "$out/run.log"
