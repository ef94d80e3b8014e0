#!/bin/bash
# ==============================================================================
# stage_checksums.sh  Checksums of every stage of one build
# ==============================================================================

# Usage: scripts/stage_checksums.sh BUILD_DIR OUT_FILE
# OpenROAD writes a database byte for byte from its content, so two builds
# compare by the SHA-256 of their files. The GDS is hashed without the time
# stamps that the stream writer takes from the clock. Stages that a build
# lacks are listed as missing.

set -euo pipefail

build=$1
out=$2
files="synth/chilaw_mtu.v floorplan.odb scan.odb pdn.odb global_place.odb scan_chains.odb placed.odb cts.odb
       grt.odb routed.odb eco_repaired_1.odb eco.odb final.odb final.def final.gds"

mkdir -p "$(dirname "$out")"
for file in $files; do
  if [ ! -f "$build/$file" ]; then
    sum=missing
  elif [ "$file" = final.gds ]; then
    sum=$(scripts/gds_digest.py "$build/$file")
  else
    sum=$(sha256sum "$build/$file")
    sum=${sum%% *}
  fi
  printf '%-20s %s\n' "$file" "$sum"
done > "$out.part"
mv "$out.part" "$out"
cat "$out"
