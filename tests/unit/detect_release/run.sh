#!/usr/bin/env bash
# Window release unit runs

set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/detect_release}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

# build and run at three, four and five engines
failed=0
total=0
for engines in 3 4 5; do
  echo "detect_release: building at $engines engines"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module detect_release_tb -GENGINES=$engines --Mdir "$build/obj$engines" -o sim \
    "$rtl/detect_release.sv" tests/unit/detect_release/detect_release_tb.sv > "$build/build$engines.log" 2>&1 \
    || { tail -20 "$build/build$engines.log"; exit 1; }

  for plusargs in "+seed=1" "+seed=2 +dispatch=60" "+seed=3 +reset_at=9000"; do
    total=$((total + 1))
    log="$build/run${engines}_${plusargs//[^a-z0-9=]/_}.log"
    "$build/obj$engines/sim" $plusargs > "$log" 2>&1 || true
    if [ "$(grep -v -e "^- " -e "^\s*$" "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "detect_release: $engines engines, $plusargs: pass"
    else
      echo "detect_release: $engines engines, $plusargs: FAIL (see $log)"
      grep -m 3 "BENCH FAIL" "$log" | sed "s/^/  /" || true
      failed=$((failed + 1))
    fi
  done
done

echo "detect_release: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
