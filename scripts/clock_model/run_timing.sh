#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_timing.sh  One clock timing session in the flow's environment
# ---------------------------------------------------------------------------
# run_timing.sh STAGE PARASITICS OUT [MODEL]
set -e
release=${CLOCK_MODEL_RELEASE:?run_timing.sh: CLOCK_MODEL_RELEASE (release build) is not set}
work=${CLOCK_MODEL_WORK:?run_timing.sh: CLOCK_MODEL_WORK (work folder) is not set}
: "${FLOW_HOME:?run_timing.sh: FLOW_HOME is not set}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# make runs in FLOW_HOME, so every path it gets is absolute
release=$(cd "$release" && pwd)
work=$(cd "$work" && pwd)
out=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
model=""
if [ -n "$4" ]; then
  model=$(cd "$(dirname "$4")" && pwd)/$(basename "$4")
fi

mkdir -p $work/logs/$(basename $out)
spef="$work/spef/SS.spef $work/spef/FF.spef"
make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$root/flow/cxp_top/config.mk \
  PROJECT_ROOT=$root WORK_HOME=$work NUM_CORES=2 \
  CXP_VIEWS=$release/flow/views \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R" \
  CLOCK_STAGE=$1 CLOCK_PARASITICS=$2 CLOCK_OUT=$out CLOCK_SPEF="$spef" CLOCK_MODEL=$model \
  RUN_SCRIPT=$here/clock_timing.tcl \
  LOG_DIR=$work/logs/$(basename $out) run > $out.log 2>&1
