#!/bin/bash
# ==============================================================================
# fourstate.sh  Four-state reset simulation of a netlist in Icarus
# ==============================================================================

# Usage: tests/fourstate/fourstate.sh NETLIST WORK_DIR
# Passes only on the bench's own overall PASS line.

set -euo pipefail

netlist=$1
work=$2
mkdir -p "$work"

tclsh tests/scan/cell_models.tcl "$netlist" "$work/cells.v"

iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv "$netlist" "$work/cells.v" \
  tests/models/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v models/fakeram7_64x256.v

vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -q '^PASS fourstate:' "$work/fourstate.log"
