#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_aligner
package=${PACKAGE:-$root/rtl/wfe_pkg.sv}
clock_gate=${CLOCK_GATE:-$root/rtl/wfe_clock_gate.sv}
icg_model=${ICG_MODEL:-$root/sim/ICGx1_ASAP7_75t_R.sv}
mkdir -p "$out"

# the aligner and slice against models, and against the packer, length tracker and record buffer
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module aligner_tb -Mdir "$out/models" -o aligner_tb \
  "$package" "$icg_model" "$clock_gate" "$root/rtl/wfe_aligner.sv" "$root/rtl/wfe_out_slice.sv" \
  "$root/tests/unit/aligner_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module aligner_tb -GCHAIN=1 -Mdir "$out/chain" -o aligner_tb \
  "$package" "$icg_model" "$clock_gate" "$root/sim/fakeram_256x128.sv" "$root/rtl/wfe_packer.sv" "$root/rtl/wfe_length.sv" \
  "$root/rtl/wfe_record_buffer.sv" "$root/rtl/wfe_aligner.sv" "$root/rtl/wfe_out_slice.sv" \
  "$root/tests/unit/aligner_tb.sv" > "$out/build_chain.log" 2>&1 || { cat "$out/build_chain.log"; exit 1; }

status=0
while read -r bench args; do
  "$out/$bench/aligner_tb" $args > "$out/run.log" 2>&1 || true
  grep -E '^(RATE|DRAIN)' "$out/run.log" || true
  if grep -v '^- ' "$out/run.log" | tail -n 1 | grep -q '^PASS$'; then
    echo "pass $bench $args"
  else
    grep -E '^(ERROR|FAIL)' "$out/run.log" | head -n 5
    echo "FAIL $bench $args"
    status=1
  fi
done <<EOF
models +test=random +seed=1
models +test=random +seed=2 +lag=1 +desc_delay=3 +input_pct=70 +ready_pct=60
models +test=random +seed=3 +ready_pct=20 +input_pct=40
models +test=random +seed=4 +lag=1 +buffer_windows=8 +stall=400 +records=1000
models +test=random +seed=5 +buffer_windows=16 +ready_pct=50 +desc_delay=6 +records=1000
models +test=random +seed=6 +gap=5 +records=600
models +test=latency +seed=7
models +test=latency +seed=8 +lag=1
models +test=workload
models +test=workload +stall=2000
models +test=onecol
models +test=onecol +stall=2000
chain +test=random +seed=11
chain +test=random +seed=12 +ready_pct=30 +input_pct=60
chain +test=latency +seed=13
chain +test=workload
chain +test=onecol
EOF
exit $status
