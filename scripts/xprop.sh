#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the RTL always, and the netlist unless it is given as none
netlist=${1:-build/flow/results/asap7/wfe/base/6_final.v}
work=${XPROP_WORK:-build/checks/xprop}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"
failures=()

simulate() {
  local name=$1
  shift
  iverilog -g2012 -o "$work/$name.vvp" -s xprop_tb "$@" tests/xprop/xprop_tb.sv > "$work/$name.build.log" 2>&1
  if [[ $? -ne 0 ]]; then
    failures+=("$name did not build, see $work/$name.build.log")
    return
  fi
  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep -E ' unknown' "$work/$name.log" | grep -v '^XPROP' | sed "s/^/$name: /"
  if grep -q '^XPROP PASS' "$work/$name.log"; then
    echo "$name: $(grep -m1 '^XPROP PASS' "$work/$name.log" | cut -d' ' -f3-)"
  else
    failures+=("$name: $(grep -m1 '^XPROP FAIL' "$work/$name.log" | cut -d' ' -f3- || echo "no verdict, see $work/$name.log")")
  fi
}

rtl=${XPROP_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
simulate rtl $rtl sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv

if [[ $netlist != none ]]; then
  if [[ ! -f $netlist ]]; then
    failures+=("netlist $netlist does not exist")
  elif ! scripts/cell_models.sh "$netlist" "$work/cells"; then
    failures+=("yosys could not write the cell models, see $work/cells/cells.log")
  else
    simulate netlist "$work/cells/cells.v" "$work/cells/physical_cells.v" tests/scan/latch_cells.sv \
      sim/ICGx1_ASAP7_75t_R.sv sim/ICGx1_ASAP7_75t_SL.sv sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv "$netlist"
  fi
fi

checked=RTL
[[ $netlist == none ]] || checked="RTL and $netlist"
if [[ ${#failures[@]} -gt 0 ]]; then
  printf 'FAIL x-propagation on %s: %s\n' "$checked" "$(IFS=';'; echo "${failures[*]}")"
  exit 1
fi
echo "PASS x-propagation on $checked: no control output unknown after reset"
