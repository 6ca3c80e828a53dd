#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
placed=${1:?usage: check_floorplan.sh PLACED_ODB}
check() {
  PLACED_ODB=$placed openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
}

FLOW_SETTINGS=flow/config.mk check || exit 1

# every bad case must fail on a finding, not on a crash
for case in tests/cases/floorplan_*.mk tests/cases/floorplan_*.tcl; do
  if [[ $case == *.mk ]]; then
    report=$(FLOW_SETTINGS=$case check 2>&1)
  else
    report=$(FLOW_SETTINGS=flow/config.mk FLOORPLAN_EDIT=$case check 2>&1)
  fi
  if [[ $? -eq 0 ]] || ! grep -q '^FAIL ' <<< "$report"; then
    echo "$report"
    echo "FAIL the bad case $case did not fail on a finding"
    exit 1
  fi
  echo "ok   the bad case $case fails: $(grep -m1 '^FAIL ' <<< "$report" | cut -c6-)"
done
