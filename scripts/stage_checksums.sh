#!/bin/bash
# ==============================================================================
# stage_checksums.sh  Checksums of every stage of one build
# ==============================================================================

# Usage: scripts/stage_checksums.sh BUILD_DIR OUT_FILE
# OpenROAD writes a database byte for byte from its content, so two builds
# compare by the SHA-256 of their files. Stages that a build lacks are listed
# as missing.

set -euo pipefail

build=$1
out=$2
files="synth/chilaw_mtu.v floorplan.odb scan.odb pdn.odb global_place.odb scan_chains.odb placed.odb cts.odb
       grt.odb routed.odb eco_repaired_1.odb eco.odb final.odb final.def final.gds"

mkdir -p "$(dirname "$out")"
for file in $files; do
  if [ -f "$build/$file" ]; then
    printf '%-20s %s\n' "$file" "$(sha256sum "$build/$file" | cut -d' ' -f1)"
  else
    printf '%-20s %s\n' "$file" missing
  fi
done > "$out.part"
mv "$out.part" "$out"
cat "$out"
