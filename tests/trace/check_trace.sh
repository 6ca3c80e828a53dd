#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${TRACE_BUILD:-build/tb/trace}
golden=tests/cases/port_trace.txt
plusargs=(+test=mixed +seed=11 +period_ns=0.941)

mkdir -p "$work"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$work/obj" -o wfe_trace \
  $rtl sim/*.sv tb/wfe_model_pkg.sv tb/wfe_tb.sv tests/trace/wfe_trace.sv \
  --top-module wfe_trace > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/wfe_trace" "${plusargs[@]}" +trace_file="$work/port_trace.txt" > "$work/run.log"
if ! grep -q "^BENCH PASS" "$work/run.log"; then
  grep -m 5 "error\|BENCH" "$work/run.log" || true
  echo "trace run failed, see $work/run.log"
  exit 1
fi

# only after an intended change of the ports' timing, and only from a run that passed
if [ "${1:-}" = "--update" ]; then
  cp "$work/port_trace.txt" "$golden"
  echo "updated $golden ($(wc -l < "$golden") lines)"
  exit 0
fi

if [ ! -f "$golden" ]; then
  echo "no committed trace $golden"
  exit 1
fi
if ! diff -q "$golden" "$work/port_trace.txt" > /dev/null; then
  diff "$golden" "$work/port_trace.txt" | head -20
  echo "port trace differs from $golden"
  exit 1
fi
echo "port trace matches $golden ($(wc -l < "$golden") lines)"
