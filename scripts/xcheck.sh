#!/usr/bin/env bash
# four-state check: no control output of the top is unknown once the resets have acted
# the run without any reset is the bad input and must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
mkdir -p "$out"
cd "$root"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  rtl/lg_pkg.sv $(ls rtl/*.sv | grep -v '/lg_pkg.sv$') tb/ram/*.sv tb/cells/*.sv tb/xcheck/xcheck_tb.sv \
  >"$out/build.log" 2>&1 || { grep -v "constant selects" "$out/build.log" | tail -20; exit 1; }

vvp -n "$out/xcheck.vvp" >"$out/reset.log" 2>&1 || true
vvp -n "$out/xcheck.vvp" +no_reset >"$out/no_reset.log" 2>&1 || true

grep "^xcheck:" "$out/reset.log" || { echo "xcheck: no verdict with reset"; exit 1; }
grep "^xcheck:" "$out/no_reset.log" || { echo "xcheck: no verdict without reset"; exit 1; }
grep -q "^xcheck: PASS" "$out/reset.log"
grep -q "^xcheck: FAIL" "$out/no_reset.log"
echo "xcheck: outputs known after reset, and unknown without one, as expected"
