#!/bin/bash
# ==============================================================================
# prove_ram_enables.sh  Chip enable proofs, and their planted faults
# ==============================================================================

# Usage: tests/formal/prove_ram_enables.sh OUT_DIR
# Each proof must pass on the RTL and fail on a copy with one planted fault:
# a clamp write enable that no longer waits for its chip enable, and a BIST
# select that comes six cycles after the run's first access.

set -uo pipefail
out=$1
rm -rf "$out"
mkdir -p "$out/planted"
status=0

prove() {
  local name=$1 sby=$2 expect=$3
  sby -f -d "$out/$name" "$sby" > "$out/$name.log" 2>&1
  if grep -q "DONE (PASS" "$out/$name.log"; then
    result=PASS
  elif grep -q "DONE (FAIL" "$out/$name.log"; then
    result=FAIL
  else
    result=ERROR
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok    $name: $result as expected"
  else
    echo "FAIL  $name: $result where $expect was expected, see $out/$name.log"
    status=1
  fi
}

plant() {
  local module=$1 pattern=$2 replacement=$3
  sed "s/$pattern/$replacement/" "rtl/chilaw_$module.sv" > "$out/planted/chilaw_$module.sv"
  if cmp -s "rtl/chilaw_$module.sv" "$out/planted/chilaw_$module.sv"; then
    echo "FAIL  planted_$module: the fault's pattern is not in rtl/chilaw_$module.sv"
    status=1
    return 1
  fi
  sed "s#^rtl/chilaw_$module.sv#$out/planted/chilaw_$module.sv#" "tests/formal/${module}_enables.sby" \
    > "$out/planted/${module}_enables.sby"
}

prove tables tests/formal/tables_enables.sby PASS
prove mbist tests/formal/mbist_enables.sby PASS

if plant tables 'clamp_ram_we\[macro\] <= clamp_issue_write &' 'clamp_ram_we[macro] <= table_write \&'; then
  prove planted_tables "$out/planted/tables_enables.sby" FAIL
fi
if plant mbist "(state == MBIST_ENTER) \& (wait_count == 3'd1)" "(state == MBIST_ENTER) \& (wait_count == 3'd7)"; then
  prove planted_mbist "$out/planted/mbist_enables.sby" FAIL
fi

if [ $status -eq 0 ]; then
  echo "RAM ENABLES PASS: both proofs hold, and both planted faults fail them"
else
  echo "RAM ENABLES FAIL"
fi
exit $status
