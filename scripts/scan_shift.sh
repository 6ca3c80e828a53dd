#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the flow's chain report is compared when it belongs to the netlist: by default, or when given
if [[ $# -eq 0 ]]; then
  netlist=build/flow/results/asap7/wfe/base/6_final.v
  chain_report=build/flow/reports/asap7/wfe/base/scan_chains.txt
else
  netlist=$1
  chain_report=${2:-}
fi
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FAIL scan shift on $netlist: $*"
  exit 1
}

[[ -f $netlist ]] || fail "the netlist does not exist"
rm -rf "$work"
mkdir -p "$work"

# chains traced through the netlist
NETLIST=$netlist CHAINS=$work/chains.txt ORDER=$work/order.txt \
  openroad -exit -no_init -no_splash scripts/scan_chains.tcl > "$work/chains.log" 2>&1
if [[ $? -ne 0 ]]; then
  fail "$(grep -m1 -E 'CHAIN ERROR|ERROR' "$work/chains.log" | sed 's/^CHAIN ERROR //' | grep . || echo "chain trace stopped, see $work/chains.log")"
fi
grep -E '^(chain|scan flops|flops outside)' "$work/chains.log"

if [[ -n $chain_report ]]; then
  [[ -f $chain_report ]] || fail "the chain report $chain_report does not exist"
  difference=$(diff <(tail -n +2 "$chain_report" | awk '{ print $1, $2, $3, $4 }') "$work/order.txt" | head -4)
  [[ -z $difference ]] || fail "the netlist's chains differ from $chain_report: $(echo $difference)"
  echo "chain order as in $chain_report"
else
  echo "no chain report given: lengths counted from the netlist alone"
fi

scripts/cell_models.sh "$netlist" "$work" || fail "yosys could not write the cell models, see $work/cells.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --Mdir "$work/obj" --top-module scan_shift_tb -o scan_shift_tb \
  "$work/cells.v" "$work/physical_cells.v" tests/scan/latch_cells.sv sim/ICGx1_ASAP7_75t_R.sv sim/ICGx1_ASAP7_75t_SL.sv \
  sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv "$netlist" tests/scan/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || fail "the testbench did not build: $(grep -m1 '%Error' "$work/build.log")"

plusargs=()
while read -r chain length inverted; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$work/chains.txt"
"$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$work/run.log" 2>&1
grep -E '^chain [0-9]+:' "$work/run.log"

if ! grep -q '^SCAN PASS' "$work/run.log"; then
  verdict=$(grep -m1 '^SCAN FAIL' "$work/run.log" | cut -d' ' -f3-)
  fail "${verdict:-no verdict, see $work/run.log}"
fi
echo "PASS scan shift on $netlist: 8 chains, $(awk '{ total += $2 } END { print total }' "$work/chains.txt") flops, each pattern out after exactly its chain length"
