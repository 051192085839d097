#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# build_digest.sh  md5 of every level's databases in a build
# ---------------------------------------------------------------------------
#
#   build_digest.sh OUT
#
# Lists the md5 sum of each level's final DEF and netlist in both
# revisions, and of the stage databases of each partition flow, so that
# two builds can be compared without their folders. A missing file fails.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
status=0
: > "$out"

digest() {
  if [ -s "$1" ]; then
    echo "$(md5sum < "$1" | cut -c1-32)  $1" >> "$out"
  else
    echo "missing  $1" >> "$out"
    status=1
  fi
}

# Final databases of both revisions
for level in cxp_slice cxp_tracker cxp_top; do
  for ext in def v; do
    digest build/flow/$level/results/asap7/$level/base/6_final.$ext
  done
done
for level in cxp_slice cxp_tracker cxp_top_1ghz; do
  for ext in def v; do
    digest build/eco/$level/final/6_final.$ext
  done
done

# Stages of the flows, to find the first one that differs
for level in cxp_slice cxp_tracker cxp_top; do
  for stage in 1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final_routed.def; do
    file=build/flow/$level/results/asap7/$level/base/$stage
    [ "$level$stage" = cxp_slice6_final_routed.def ] && continue
    [ "$level$stage" = cxp_tracker6_final_routed.def ] && continue
    digest "$file"
  done
done
cat "$out"
exit $status
