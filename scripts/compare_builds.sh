#!/bin/bash
# ==============================================================================
# compare_builds.sh  Stage-by-stage comparison of two builds
# ==============================================================================

# Usage: scripts/compare_builds.sh CHECKSUMS_A CHECKSUMS_B
# Both files come from stage_checksums.sh. A stage passes when both builds
# hold it with the same checksum. A stage that only one build holds fails.

set -euo pipefail

first=$1
second=$2
for file in "$first" "$second"; do
  [ -s "$file" ] || { echo "FAIL checksums $file are missing or empty"; exit 1; }
done

status=0
compared=0
while read -r stage sum_a; do
  sum_b=$(awk -v stage="$stage" '$1 == stage {print $2}' "$second")
  if [ -z "$sum_b" ]; then
    echo "FAIL $stage: not listed in $second"
    status=1
  elif [ "$sum_a" = missing ] && [ "$sum_b" = missing ]; then
    echo "SKIP $stage: in neither build"
  elif [ "$sum_a" = "$sum_b" ]; then
    echo "PASS $stage ${sum_a:0:16}"
    compared=$((compared + 1))
  else
    echo "FAIL $stage: ${sum_a:0:16} against ${sum_b:0:16}"
    status=1
  fi
done < "$first"

if [ "$(wc -l < "$first")" -ne "$(wc -l < "$second")" ]; then
  echo "FAIL stage lists differ in length"
  status=1
fi
if [ $compared -eq 0 ]; then
  echo "FAIL no stage compared"
  status=1
fi
exit $status
