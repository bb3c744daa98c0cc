#!/usr/bin/env bash
# usage: scripts/unit_test.sh NAME [plusargs...]
# builds tb/unit/NAME_tb.sv with the files listed in tb/unit/NAME.f and runs it from the project root
set -euo pipefail

name=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/unit/$name
mkdir -p "$out"
files=$(sed -e 's/#.*//' "$root/tb/unit/$name.f" | awk -v r="$root" 'NF {print r "/" $1}')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "${name}_tb" -Mdir "$out" \
  $files "$root/tb/unit/${name}_tb.sv" >"$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

cd "$root"
"$out/V${name}_tb" "$@" | tee "$out/run.log"
grep -qx "PASS" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"
