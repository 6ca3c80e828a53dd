#!/usr/bin/env bash
# first-byte latency at every lane count, from the bank read of a record's last field
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/latency
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

for lanes in 3 4 5 6; do
  work="$out/lanes$lanes"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp $files "$work/rtl/"
  sed -i -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" "$work/rtl/wfe_pkg.sv"
  grep -q "LANES = $lanes;" "$work/rtl/wfe_pkg.sv" || { echo "could not set LANES = $lanes"; exit 1; }
  sources=""
  for file in $files; do
    sources="$sources $work/rtl/$(basename "$file")"
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" \
    $sources sim/*.sv tests/latency/latency_tb.sv --top-module latency_tb -o latency_tb > "$work/build.log" 2>&1 \
    || { echo "LANES=$lanes: build failed, see $work/build.log"; status=1; continue; }
  "$work/obj/latency_tb" ${LATENCY_LIMIT:+"+limit=$LATENCY_LIMIT"} > "$work/run.log" 2>&1 || true
  figure=$(awk '/^FIGURE first_byte_latency/ {print $3; exit}' "$work/run.log")
  if grep -q "^LATENCY PASS" "$work/run.log"; then
    echo "LANES=$lanes: worst first-byte latency $figure cycles (limit ${LATENCY_LIMIT:-11})"
  else
    echo "LANES=$lanes: FAIL: $(grep -m1 'LATENCY FAIL' "$work/run.log" || echo 'no verdict')"
    status=1
  fi
done

exit $status
