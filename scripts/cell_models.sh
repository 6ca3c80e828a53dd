#!/usr/bin/env bash
set -uo pipefail
netlist=${1:?usage: cell_models.sh NETLIST DIRECTORY}
directory=${2:?usage: cell_models.sh NETLIST DIRECTORY}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$directory"

# the latches and the clock gates have models of their own, since yosys leaves out the clock gate
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz)
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; delete DHLx* DLLx*; write_verilog -noattr $directory/cells.v" \
  > "$directory/cells.log" 2>&1 || exit 1

# taps, fillers and decaps have no function
{ grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s' "$netlist" || true; } | sort -u | \
  awk '{ print "module " $1 "; endmodule" }' > "$directory/physical_cells.v"
