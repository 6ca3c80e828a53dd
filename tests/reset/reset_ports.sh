#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${RESET_WORK:-build/reset_ports}
rtl=${RESET_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
rm -rf "$work"
mkdir -p "$work"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o reset_ports_tb \
    $rtl sim/*.sv tests/reset/reset_ports_tb.sv --top-module reset_ports_tb > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "RESET FAIL: build failed, see $work/build.log"
  exit 1
fi

"$work/obj/reset_ports_tb" > "$work/run.log" 2>&1
grep -E '^(delay|RESET)' "$work/run.log"
if grep -q '^RESET FAIL' "$work/run.log" || ! grep -q '^RESET PASS' "$work/run.log"; then
  grep -q '^RESET' "$work/run.log" || echo "RESET FAIL: no verdict, see $work/run.log"
  exit 1
fi
