#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_close.sh  Timing and hold passes of a routed level
# ---------------------------------------------------------------------------
#
#   eco_close.sh time  LEVEL CONFIG DIR FUNC_SDC SHIFT_SDC [FLOW_VARS...]
#   eco_close.sh close LEVEL CONFIG DIR OUT FUNC_SDC SHIFT_SDC [FLOW_VARS...]
#
# "time" extracts DIR/6_final.odb with sign-off's own extraction and times
# it in one session a mode and corner (eco/common/stage_timing.tcl).
# With ECO_FLAT_LIBS (the fast corner's Liberty) and ECO_FLAT_PARTITIONS,
# a top is also timed flat for hold at the fast corner in both modes, and
# with ECO_FLAT_LIBS_SLOW at the slow corner too, where flat setup misses
# go to the Vt swaps (flat timing counts the port budgets from the mean of
# every register of the die). With ECO_FLAT_HOLD_TARGET, a flat hold under
# that figure at a pin that the top can delay is a miss too.
# "close" does the same, then mends setup by Vt swaps and hold by delay
# cells, extracting and timing again after each pass, at most
# ECO_CLOSE_PASSES times, and copies the first database that meets setup
# and hold in both modes at both corners to OUT. It fails with the
# endpoints when a miss is left. CONFIG takes the database by -D round=NAME
# (ECO folders) or, with ECO_DB_VAR=top_odb, by its path.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

action=$1
level=$2
config=$(realpath "$3")
dir=$(realpath -m "$4")
shift 4
if [ "$action" = close ]; then
  out=$(realpath -m "$1")
  shift
fi
func_sdc=$(realpath "$1")
shift_sdc=$(realpath "$2")
shift 2
flow_vars=("$@")

threads=${ECO_THREADS:-4}
passes=${ECO_CLOSE_PASSES:-4}
hold_margin=${ECO_HOLD_MARGIN:-5}
db_var=${ECO_DB_VAR:-round}
common=$root/eco/common
flat_libs=${ECO_FLAT_LIBS:-}
flat_libs_slow=${ECO_FLAT_LIBS_SLOW:-}
flat_partitions=${ECO_FLAT_PARTITIONS:-}
# Flat hold at the fast corner that the stage ends with wherever the top
# can add a cell (its own endpoints and the partitions' input pins)
flat_hold_target=${ECO_FLAT_HOLD_TARGET:-}
place_dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R'

# ===========================================================================
# Steps
# ===========================================================================

flow() {
  local results=$1
  shift
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    PROJECT_ROOT="$root" NUM_CORES="$threads" DONT_USE_CELLS="$place_dont_use" \
    RESULTS_DIR="$results" LOG_DIR="$results/logs" REPORTS_DIR="$results/reports" \
    OBJECTS_DIR="$results/objects" "${flow_vars[@]}" "$@"
}

extract() {
  local folder=$1 define
  if [ "$db_var" = top_odb ]; then
    define="top_odb=$folder/6_final.odb"
  else
    define="round=$(basename "$folder")"
  fi
  rm -rf "$folder/extraction"
  signoff run "$config" -D "$define" -j "$threads" --only parasitics --out "$folder/extraction" \
    > "$folder/extraction.log" 2>&1 || true
  for corner in SS FF; do
    if [ ! -s "$folder/extraction/parasitics/$corner.spef" ]; then
      echo "eco_close: no $corner extraction of $folder (see $folder/extraction.log)" >&2
      return 1
    fi
  done
}

# Four sessions side by side, then one summary line for each
timing() {
  local folder=$1 mode corner sdc status=0
  local pids=()
  rm -rf "$folder/timing"
  mkdir -p "$folder/timing"
  for mode in func shift; do
    sdc=$func_sdc
    [ "$mode" = shift ] && sdc=$shift_sdc
    for corner in WC BC; do
      flow "$folder/timing/${mode}_$corner" run \
        RUN_SCRIPT="$common/stage_timing.tcl" RUN_LOG_NAME_STEM=timing \
        ECO_IN_ODB="$folder/6_final.odb" ECO_PARASITICS="$folder/extraction/parasitics" \
        ECO_SDC="$sdc" ECO_MODE=$mode ECO_CORNER=$corner ECO_HOLD_MARGIN="$hold_margin" \
        ECO_TIMING_OUT="$folder/timing/${mode}_$corner.txt" \
        > "$folder/timing/${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  if [ -n "$flat_libs" ]; then
    flat_timing "$folder" &
    pids+=($!)
  fi
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  if [ $status -ne 0 ]; then
    echo "eco_close: a timing session of $folder failed" >&2
    return 1
  fi
  python3 "$root/scripts/eco_timing.py" "$folder/timing" ${flat_libs:+--flat} ${flat_libs_slow:+--flat-slow} \
    ${flat_hold_target:+--flat-hold-target "$flat_hold_target"} | tee "$folder/timing/summary.txt"
  test "${PIPESTATUS[0]}" -eq 0
}

# Hold at the fast corner with the partitions' netlists in place of their
# views, in both modes (eco/common/flat_timing.tcl). ECO_FLAT_PARTITIONS
# lists LEVEL=ODB=SPEF for each partition.
flat_timing() {
  local folder=$1 flat=$1/timing/flat mode sdc entry level odb spef status=0
  local netlists=() spefs=() pids=()
  mkdir -p "$flat"
  for entry in cxp_top="$folder/6_final.odb"="$folder/extraction/parasitics/FF.spef" $flat_partitions; do
    IFS== read -r level odb spef <<< "$entry"
    EXPORT_LIBS="$flat_libs" EXPORT_ODB="$odb" EXPORT_VERILOG="$flat/$level.v" EXPORT_SPEF= \
      openroad -no_init -no_splash -threads 1 -exit "$root/scripts/level_export.tcl" \
      > "$flat/$level.export.log" 2>&1 || { echo "eco_close: no netlist of $odb" >&2; return 1; }
    netlists+=("$flat/$level.v")
    spefs+=("$level" "$spef")
  done
  # At the slow corner the top reads its SS extraction, and a partition its
  # SS.spef where one stands beside the given FF.spef.
  local spefs_slow=()
  for ((i = 0; i < ${#spefs[@]}; i += 2)); do
    spef=${spefs[i + 1]}
    if [[ $spef == */FF.spef ]] && [ -s "${spef%FF.spef}SS.spef" ]; then
      spef=${spef%FF.spef}SS.spef
    fi
    spefs_slow+=("${spefs[i]}" "$spef")
  done
  local corners=(BC)
  [ -n "$flat_libs_slow" ] && corners+=(WC)
  for corner in "${corners[@]}"; do
    for mode in func shift; do
      sdc=$func_sdc
      [ "$mode" = shift ] && sdc=$shift_sdc
      local libs=$flat_libs session_spefs="${spefs[*]}"
      if [ "$corner" = WC ]; then
        libs=$flat_libs_slow
        session_spefs="${spefs_slow[*]}"
      fi
      ECO_CORNER=$corner ECO_MODE=$mode ECO_SDC="$sdc" ECO_HOLD_MARGIN="$hold_margin" ECO_FLAT_ENTRY=1 \
        ECO_FLAT_LIBS="$libs" ECO_FLAT_NETLISTS="${netlists[*]}" ECO_FLAT_SPEFS="$session_spefs" \
        ECO_TIMING_OUT="$folder/timing/${mode}_flat_$corner.txt" \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit "$common/flat_timing.tcl" \
        > "$folder/timing/${mode}_flat_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

met() {
  grep -q '^verdict met' "$1/timing/summary.txt"
}

setup_met() {
  ! grep -q '^miss setup' "$1/timing/summary.txt"
}

# ===========================================================================
# Start
# ===========================================================================

if [ ! -s "$dir/extraction/parasitics/SS.spef" ] || [ "$dir/6_final.odb" -nt "$dir/extraction/parasitics/SS.spef" ]; then
  extract "$dir"
fi
echo "eco_close: timing of $dir"
timing "$dir"
[ "$action" = time ] && exit 0

# ===========================================================================
# Passes
# ===========================================================================

# A setup miss gets Vt swaps on the routed database with every wire kept
# (eco/common/setup_pass.tcl, then apply_swaps.tcl); with setup met, a hold
# miss gets delay cells (hold_fix.tcl). Each pass is extracted and timed
# again before the next one is chosen.
current=$dir
parent=$(dirname "$out")
for pass in $(seq 1 "$passes"); do
  met "$current" && break
  next=$parent/$(basename "$out")_pass$pass
  rm -rf "$next"
  mkdir -p "$next"
  if ! setup_met "$current"; then
    echo "eco_close: pass $pass, Vt swaps for setup, into $next"
    flow "$next" run RUN_SCRIPT="$common/setup_pass.tcl" RUN_LOG_NAME_STEM=setup_pass \
      ECO_COMMON_DIR="$common" ECO_IN_ODB="$current/6_final.odb" ECO_TIMING_DIR="$current/timing" \
      ECO_PARASITICS="$current/extraction/parasitics" ECO_SDC="$func_sdc" \
      ECO_SETUP_MARGIN="${ECO_SETUP_MARGIN:-8}" ECO_OUT_DIR="$next" > "$next/setup_pass.log" 2>&1
    if [ ! -s "$next/swaps.txt" ]; then
      echo "eco_close: no Vt swap is left for the setup misses of $current" >&2
      grep '^miss' "$current/timing/summary.txt" >&2
      exit 1
    fi
    flow "$next" run RUN_SCRIPT="$common/apply_swaps.tcl" RUN_LOG_NAME_STEM=apply_swaps \
      ECO_COMMON_DIR="$common" ECO_IN_ODB="$current/6_final.odb" ECO_OUT_DIR="$next" \
      > "$next/apply_swaps.log" 2>&1
  else
    echo "eco_close: pass $pass, delay cells for hold, into $next"
    flow "$next" run RUN_SCRIPT="$common/hold_fix.tcl" RUN_LOG_NAME_STEM=hold_fix \
      ECO_COMMON_DIR="$common" ECO_IN_ODB="$current/6_final.odb" ECO_TIMING_DIR="$current/timing" \
      ECO_HOLD_MARGIN="$hold_margin" ECO_HOLD_BUFFER="${ECO_HOLD_BUFFER:-BUFx2_ASAP7_75t_L}" \
      ECO_HOLD_CELL_PS="${ECO_HOLD_CELL_PS:-9}" ECO_SETUP_CELL_PS="${ECO_SETUP_CELL_PS:-30}" \
      ECO_OUT_DIR="$next" > "$next/hold_fix.log" 2>&1
  fi
  flow "$next" do-gds > "$next/gds.log" 2>&1
  extract "$next"
  timing "$next"
  current=$next
done

if ! met "$current"; then
  echo "eco_close: $current still misses after $passes hold passes" >&2
  grep '^miss' "$current/timing/summary.txt" >&2
  exit 1
fi

# ===========================================================================
# Output
# ===========================================================================

rm -rf "$out"
mkdir -p "$out"
for ext in odb gds def v sdc; do
  [ -e "$current/6_final.$ext" ] && cp "$current/6_final.$ext" "$out/"
done
cp -r "$current/extraction" "$current/timing" "$out/"
touch "$out"/extraction/parasitics/*.spef
echo "eco_close: $current met, copied to $out"
