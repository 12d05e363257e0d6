#!/bin/sh
# Hold of each sign-off mode at the slow and the fast corner, one session
# each (flow/mode_hold.tcl), all side by side, ahead of a level's ECO
# (flow/eco.mk). Any session that fails fails the stage.
#
# usage: mode_hold.sh VARIANT FROM MARGIN "MODES" -- FLOW-COMMAND...
# FLOW-COMMAND is the flow's make command for the level, without a target;
# each session adds its own settings and the target 'run'. The files land in
# the results of VARIANT as mode_hold_MODE_CORNER.txt.
set -u
variant=$1 from=$2 margin=$3 modes=$4
shift 4
[ "$1" = "--" ] || { echo "mode_hold.sh: usage: VARIANT FROM MARGIN MODES -- COMMAND" >&2; exit 2; }
shift
[ -n "$modes" ] || { echo "mode_hold.sh: no modes" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
pids=""
for mode in $modes; do
  for corner in slow fast; do
    "$@" FLOW_VARIANT=$variant NUM_CORES=2 run RUN_SCRIPT=$root/flow/mode_hold.tcl \
      RUN_LOG_NAME_STEM=mode_hold_${mode}_$corner MODE=$mode CORNERS=$corner \
      OPALEYE_ECO_FROM=$from OPALEYE_MODE_HOLD_MARGIN=$margin \
      OPALEYE_MODE_HOLD_FILE=mode_hold_${mode}_$corner.txt >/dev/null 2>&1 &
    pids="$pids $!:$mode:$corner"
  done
done
status=0
for entry in $pids; do
  pid=${entry%%:*}
  if ! wait "$pid"; then
    echo "mode_hold.sh: the session of ${entry#*:} failed (its log: mode_hold_$(echo ${entry#*:} | tr : _).log)" >&2
    status=1
  fi
done
exit $status
