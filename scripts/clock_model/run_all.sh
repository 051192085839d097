#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_all.sh  Clock estimate against the routed top, every measurement
# ---------------------------------------------------------------------------
set -e

: "${CLOCK_MODEL_RELEASE:?run_all.sh: set CLOCK_MODEL_RELEASE to the release build folder}"
: "${CLOCK_MODEL_WORK:?run_all.sh: set CLOCK_MODEL_WORK to a work folder}"
: "${CLOCK_MODEL_OUT:?run_all.sh: set CLOCK_MODEL_OUT to the output folder}"
: "${FLOW_HOME:?run_all.sh: set FLOW_HOME to the flow scripts, as for make}"
if [ ! -d "$CLOCK_MODEL_RELEASE/flow/cxp_top" ]; then
  echo "run_all.sh: $CLOCK_MODEL_RELEASE holds no cxp_top flow results" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# The release build is only read. Its databases and extraction are copied
# into the work folder, where the flow's 'make run' expects its results.
mkdir -p "$CLOCK_MODEL_WORK" "$CLOCK_MODEL_OUT"
export CLOCK_MODEL_RELEASE=$(cd "$CLOCK_MODEL_RELEASE" && pwd)
export CLOCK_MODEL_WORK=$(cd "$CLOCK_MODEL_WORK" && pwd)
release=$CLOCK_MODEL_RELEASE
work=$CLOCK_MODEL_WORK
results=$work/results/asap7/cxp_top/base
out=$(cd "$CLOCK_MODEL_OUT" && pwd)

# Copies of the databases and of sign-off's extraction
mkdir -p $results $work/spef
for file in 4_cts.odb 4_cts.sdc 6_final_routed.odb 6_final_routed.sdc; do
  cp -n $release/flow/cxp_top/results/asap7/cxp_top/base/$file $results/
done
cp -n $release/eco/cxp_top/start/extraction/parasitics/SS.spef $work/spef/
cp -n $release/eco/cxp_top/start/extraction/parasitics/FF.spef $work/spef/

# Routed layers and lengths, placed cells
CLOCK_WIRES_ODB=$results/6_final_routed.odb CLOCK_WIRES_OUT=$out/routed \
  openroad -no_splash -no_init -threads 2 -exit $here/clock_wires.tcl > $out/wires_routed.log 2>&1 &
CLOCK_WIRES_ODB=$results/4_cts.odb CLOCK_WIRES_OUT=$out/cts \
  openroad -no_splash -no_init -threads 2 -exit $here/clock_wires.tcl > $out/wires_cts.log 2>&1
wait

# Arrivals: the clock step's estimate, sign-off's extraction, the models
$here/run_timing.sh 6_final_routed spef $out/routed_spef &
$here/run_timing.sh 4_cts estimate $out/cts_estimate
wait
$here/run_timing.sh 4_cts model $out/cts_hv1 $here/variants/hv1.tcl &
$here/run_timing.sh 4_cts model $out/cts_model $root/flow/cxp_top/cxp_top_clock_model.tcl
wait

# Tables
cd $out
python3 $here/clock_compare.py --estimate cts_estimate --routed routed_spef \
  --estimate-spef cts_estimate_WC.spef --routed-spef $work/spef/SS.spef \
  --wires routed.nets --placed-wires cts.nets --out compare_estimate.tsv
python3 $here/clock_compare.py --estimate cts_model --routed routed_spef \
  --estimate-spef - --routed-spef $work/spef/SS.spef \
  --wires routed.nets --placed-wires cts.nets --out compare_model.tsv
python3 $here/clock_layers.py compare_estimate.tsv routed.nets > layers.txt
python3 $here/clock_paths.py --estimate cts_estimate --routed routed_spef > paths_estimate.txt
python3 $here/clock_paths.py --estimate cts_model --routed routed_spef --labels model,routed > paths_model.txt
python3 $here/clock_match.py routed_spef cts_estimate cts_hv1 cts_model > match.txt
cat match.txt
