#!/usr/bin/env bash
# ==============================================================================
# power_faults.sh  Planted faults for the power grouping
# ==============================================================================

# Usage: tests/power_faults.sh SIGNOFF_OUT CLOCK_CELLS SIGNOFF_CONFIG LAYOUT_INSTANCES WORK_DIR

set -u -o pipefail

signoff_out=$1
clock_cells=$2
config=$3
layout_instances=$4
work=$5
table=$signoff_out/power/instances.tsv

for file in "$table" "$signoff_out/power/power.log" "$signoff_out/report.json" "$clock_cells"; do
  if [ ! -s "$file" ]; then
    echo "FAIL $file is missing or empty"
    exit 1
  fi
done

# Copy of the run's folder with the good inputs
plant() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/power"
  cp "$signoff_out/report.json" "$work/$1/"
  cp "$signoff_out/power/power.log" "$work/$1/power/"
  cp "$clock_cells" "$work/$1/clock_cells.txt"
}

# Fault, then the line that the grouping must print
lines=$(wc -l < "$table")

plant cut_line
head -c $(( $(stat -c %s "$table") / 2 )) "$table" > "$work/cut_line/power/instances.tsv"
expect_cut_line="does not end with a newline"

plant cut_table
head -n $(( lines / 2 )) "$table" > "$work/cut_table/power/instances.tsv"
expect_cut_table="the power table lists $(( lines / 2 - 1 )) instances"

plant bad_figure
awk -F '\t' 'BEGIN { OFS = "\t" } NR == 1000 { $4 = "n/a" } { print }' "$table" > "$work/bad_figure/power/instances.tsv"
expect_bad_figure="line 1000: a figure is not a number"

# Every figure of the row with the largest total doubled, so the row stays
# consistent. The first row served until run 19, whose first row (an INVx1 of
# 0.24 nW) lay under the grouping's 1 nW tolerance, so the fault went unseen.
plant doubled_row
doubled=$(awk -F '\t' 'NR > 1 && $6 + 0 > largest { largest = $6 + 0; row = NR } END { print row }' "$table")
awk -F '\t' -v row="$doubled" 'BEGIN { OFS = "\t"; CONVFMT = "%.17g" } NR == row { for (i = 3; i <= 6; i++) $i = 2 * $i } { print }' \
  "$table" > "$work/doubled_row/power/instances.tsv"
expect_doubled_row="total sums to"

plant clock_cell
cp "$table" "$work/clock_cell/power/instances.tsv"
echo "u_clock_root_missing" >> "$work/clock_cell/clock_cells.txt"
expect_clock_cell="clock cell u_clock_root_missing is not in the power table"

plant no_table
expect_no_table="instances.tsv is missing"

status=0
for fault in cut_line cut_table bad_figure doubled_row clock_cell no_table; do
  expected=expect_$fault
  log=$work/$fault.log
  if python3 scripts/power_groups.py "$work/$fault" "$work/$fault/clock_cells.txt" "$config" "$layout_instances" \
      > "$log" 2>&1; then
    echo "FAIL $fault: the grouping passed"
    status=1
  elif ! grep -q "^FAIL .*${!expected}" "$log"; then
    echo "FAIL $fault: the grouping did not report '${!expected}'"
    tail -3 "$log"
    status=1
  else
    echo "PASS $fault: $(grep -m1 "^FAIL .*${!expected}" "$log")"
  fi
done
exit $status
