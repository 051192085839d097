#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh  Every level to GDS, sign-off and own checks
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/signoff/all
mkdir -p "$OUT"
summary=$OUT/summary.txt
: > "$summary"
failed=0

# One named step: output in OUT/NAME.log, verdict in the summary
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), see $OUT/$name.log" | tee -a "$summary"
  fi
}

# The sign-off command exits 0 on OPEN and PARTIAL too, so its last line
# is the verdict. RECORD=1 renews runs/signoff.csv, which is then committed.
signoff_step() {
  local level=$1
  local jobs=${2:-2}
  local start=$SECONDS
  local record=()
  [ "${RECORD:-0}" = 1 ] && record=(--record)
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" --out "build/signoff/$level" \
    > "$OUT/signoff_$level.log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff_$level.log" | tail -n 1)
  [ -n "$verdict" ] || verdict="SIGNOFF ERROR (no verdict line)"
  case $verdict in
    "SIGNOFF PASS"*) echo "PASS  signoff_$level  ($((SECONDS - start)) s)  $verdict" | tee -a "$summary" ;;
    *) echo "FAIL  signoff_$level  ($((SECONDS - start)) s)  $verdict" | tee -a "$summary" ;;
  esac
}

# ===========================================================================
# Layout of every level
# ===========================================================================

step slice_final make slice-final FLOW_THREADS="$THREADS" &
step tracker_final make tracker-final FLOW_THREADS="$THREADS" &
wait
step top_place make top-place VIEW_STAGE=6_final TOP_THREADS="$THREADS" FLOW_THREADS="$THREADS"
step top_gds make top-gds VIEW_STAGE=6_final TOP_THREADS="$THREADS" FLOW_THREADS="$THREADS"
# The closing stage on the routed top: leaf drivers to their registers and
# the hold-fix stage, on sign-off's extraction (mk/eco.mk)
step top_close make top-close ECO_THREADS="$THREADS"

# 1.0 GHz revision: ECO rounds on the routed 960 MHz databases, the
# partitions first, then the top with the revised partitions' views
step eco_slice make eco-cxp_slice ECO_THREADS="$THREADS"
step eco_tracker make eco-cxp_tracker ECO_THREADS="$THREADS"
step eco_top make eco-cxp_top ECO_THREADS="$THREADS" TOP_THREADS="$THREADS"
step eco_extract make eco-extract-final ECO_THREADS="$THREADS"
step handoff make handoff VIEW_STAGE=6_final TOP_THREADS="$THREADS"
step digest bash scripts/build_digest.sh "$OUT/digest.txt"

# make layout stops here, so that a rebuild in another setting can be
# compared with a whole run by its digest
if [ "${LAYOUT_ONLY:-0}" = 1 ]; then
  failed=$(grep -c '^FAIL' "$summary")
  echo "layout: $failed failed, summary in $summary, digest in $OUT/digest.txt"
  [ "$failed" -eq 0 ]
  exit
fi

# ===========================================================================
# Sign-off, partitions before the top, with the own checks beside them
# ===========================================================================

# The simulations share their netlists and the timing checks their
# folder, so each group runs in order.
verify_checks() {
  step scan_sim make scan-sim STAGE=6_final
  step xcheck make xcheck STAGE=6_final
  step reset_sweep make reset-sweep SWEEP=960 SWEEP_JOBS=6
  step scan_sim_1ghz make scan-sim STAGE=6_final REVISION=1ghz
  step xcheck_1ghz make xcheck STAGE=6_final REVISION=1ghz
  step reset_sweep_1ghz make reset-sweep SWEEP=1ghz SWEEP_JOBS=6
  step reset_sweep_rtl make reset-sweep SWEEP=rtl SWEEP_JOBS=6
}

timing_checks() {
  step flat_sta make -j 2 flat-sta STAGE=6_final
  step clock_report make -j 2 clock-report STAGE=6_final
  step check_targets make check-targets STAGE=6_final
  step check_floorplan make check-floorplan \
    FLOORPLAN_TOP_DB=build/flow/cxp_top/results/asap7/cxp_top/base/6_final.odb \
    FLOORPLAN_SLICE_DB=build/flow/cxp_slice/results/asap7/cxp_slice/base/6_final.odb \
    FLOORPLAN_TRACKER_DB=build/flow/cxp_tracker/results/asap7/cxp_tracker/base/6_final.odb
  step via_enclosure make via-enclosure
  step flat_sta_1ghz make -j 2 flat-sta REVISION=1ghz
  step clock_report_1ghz make -j 2 clock-report REVISION=1ghz
  step check_targets_1ghz make check-targets REVISION=1ghz
  step via_enclosure_1ghz make via-enclosure REVISION=1ghz
}

signoff_step cxp_slice &
signoff_step cxp_tracker &
signoff_step cxp_slice_1ghz &
signoff_step cxp_tracker_1ghz &
verify_checks &
timing_checks &
wait

# A top's run is mostly DRC, which takes more jobs
signoff_step cxp_top 6 &
signoff_step cxp_top_1ghz 6 &
wait

failed=$(grep -c '^FAIL' "$summary")
echo "signoff: $failed failed, summary in $summary"
[ "$failed" -eq 0 ]
