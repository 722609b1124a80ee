#!/bin/bash
# Runs the measurements on a layout: BUILD (the flow folder), OUT, PROJECT_ROOT; at most two sessions at a time.
set -u
PROJECT_ROOT=${PROJECT_ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
BUILD=${BUILD:-$PROJECT_ROOT/build/flow}
OUT=${OUT:-$BUILD/measure}
THREADS=${THREADS:-4}
HERE=$(cd "$(dirname "$0")" && pwd)
RES=$BUILD/results/asap7/ec_thp/base
SO=$BUILD/signoff
mkdir -p "$OUT"
export OUT PROJECT_ROOT THREADS

# the corner's libraries as the flow loads them, from its variables
flow_libs() { ( set -a; cd "$BUILD"; . objects/asap7/ec_thp/base/vars.sh; FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}; eval echo \$$1 ) ; }
set_rc() { ( set -a; cd "$BUILD"; . objects/asap7/ec_thp/base/vars.sh; eval echo $SET_RC_TCL ) ; }
# the libraries a sign-off script read
signoff_libs() { sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$1" | tr -d '"'; }

session() {  # tag, then VAR=value pairs for hold_sta.tcl
  local tag=$1; shift
  env "$@" TAG=$tag openroad -no_splash -no_init -threads "$THREADS" -exit "$HERE/hold_sta.tcl" > "$OUT/$tag.log" 2>&1
  echo "$tag: exit $? ($(grep -c '^MEASURE' "$OUT/$tag.log") MEASURE lines)"
}

SLOW=$(flow_libs SLOW_LIB_FILES); FAST=$(flow_libs FAST_LIB_FILES); RC=$(set_rc)
SS_LIBS=$(signoff_libs "$SO/timing/func/SS/sta.tcl"); FF_LIBS=$(signoff_libs "$SO/timing/func/FF/sta.tcl")
SIGNOFF_SDC=$PROJECT_ROOT/constraints/ec_thp.sdc
FINAL=${FINAL_ODB:-$RES/6_final.odb}

step=${1:-all}
if [[ $step == all || $step == signoff ]]; then
  session signoff_SS SESSION=signoff TRACE=1 ODB=$FINAL SPEF=$SO/parasitics/SS.spef LIBS="$SS_LIBS" SDC=$SIGNOFF_SDC CORNER=SS ROLE=slow MODE=func &
  session signoff_FF SESSION=signoff TRACE=1 ODB=$FINAL SPEF=$SO/parasitics/FF.spef LIBS="$FF_LIBS" SDC=$SIGNOFF_SDC CORNER=FF ROLE=fast MODE=func &
  wait
fi
if [[ $step == all || $step == grt ]]; then
  session grt_SS SESSION=grt ODB=$RES/5_1_grt.odb SDC=$RES/5_1_grt.sdc LIBS="$SLOW" SET_RC_TCL=$RC &
  session grt_FF SESSION=grt ODB=$RES/5_1_grt.odb SDC=$RES/5_1_grt.sdc LIBS="$FAST" SET_RC_TCL=$RC &
  wait
fi
if [[ $step == all || $step == eco ]]; then
  session eco_SS SESSION=eco ODB=$RES/5_route.odb STAGE_SDC=$RES/5_route.sdc SPEF=$RES/eco.spef SDC=$PROJECT_ROOT/flow/ec_thp.sdc LIBS="$SLOW" SET_RC_TCL=$RC &
  session eco_FF SESSION=eco ODB=$RES/5_route.odb STAGE_SDC=$RES/5_route.sdc SPEF=$RES/eco.spef SDC=$PROJECT_ROOT/flow/ec_thp.sdc LIBS="$FAST" SET_RC_TCL=$RC &
  wait
fi
if [[ $step == all || $step == power ]]; then
  env ODB=$FINAL SPEF=$SO/parasitics/TT.spef LIBS="$(signoff_libs "$SO/power/power.tcl")" PORTS_SDC=$SO/power/ports.sdc \
    ACTIVITY=$SO/activity/activity.tcl SDC=$SIGNOFF_SDC \
    openroad -no_splash -no_init -threads "$THREADS" -exit "$HERE/power_groups.tcl" > "$OUT/power.log" 2>&1
  echo "power: exit $? ($(grep -c '^MEASURE' "$OUT/power.log") MEASURE lines)"
fi
if [[ $step == all || $step == tables ]]; then
  # sign-off adds a stated power per SRAM copy to its Liberty figure
  MACRO_MW=$(sed -n 's/^macro_mw\.fakeregfile_64x64 *= *//p' "$PROJECT_ROOT/signoff/ec_thp.limits.toml") python3 "$HERE/tables.py" "$OUT"
fi
