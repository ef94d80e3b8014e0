#!/bin/bash
# ==============================================================================
# test_fourstate.sh  A cut reset term must fail the four-state check
# ==============================================================================

# Usage: tests/fourstate/test_fourstate.sh DATABASE WORK_DIR
# The flop behind test_bist_done loses its reset term, so the bench must
# report that output unknown.

set -uo pipefail

database=$1
work=$2
openroad_command=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}
mkdir -p "$work"

if ! FAULT_OUT=$work/reset_cut CHECK_DB=$database \
    $openroad_command tests/fourstate/plant_fault.tcl > "$work/plant.log" 2>&1; then
  echo "FAIL reset_cut: the fault could not be planted"
  tail -5 "$work/plant.log"
  exit 1
fi
grep '^Planted' "$work/plant.log"

if ! CHECK_DB=$work/reset_cut.odb NETLIST_OUT=$work/reset_cut.v \
    $openroad_command tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1; then
  echo "FAIL reset_cut: no netlist written"
  tail -5 "$work/netlist.log"
  exit 1
fi

if tests/fourstate/fourstate.sh "$work/reset_cut.v" "$work/sim" > "$work/sim.log" 2>&1; then
  echo "FAIL reset_cut: the four-state simulation passed"
  exit 1
fi
if ! grep -q '^FAIL test_bist_done ' "$work/sim.log"; then
  echo "FAIL reset_cut: the four-state simulation did not report test_bist_done"
  tail -5 "$work/sim.log"
  exit 1
fi
grep -E '^FAIL (test_bist_done|fourstate)' "$work/sim.log"
echo "PASS reset_cut: caught as test_bist_done unknown"
