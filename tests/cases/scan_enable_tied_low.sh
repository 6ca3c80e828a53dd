#!/usr/bin/env bash
# the first scan flop of the netlist loses its scan enable, so its chain takes functional data
set -euo pipefail
awk '!done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' "${1:?usage: scan_enable_tied_low.sh NETLIST}"
