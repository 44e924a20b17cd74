#!/bin/sh
set -u

usage="usage: tools/sim4.sh --top TOP [--netlist] [--seed N] [--log FILE] [--activity FILE.saif
  --activity-scope SCOPE --activity-from NS] [--stop-at NS] [--] FILE | -f LIST | +PLUSARG ..."

top=""
netlist=0
seed=1
log=""
activity=""
activity_scope=""
activity_from=0
stop_at=""
threads=${SIM_THREADS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-scope) activity_scope=$2; shift 2 ;;
    --activity-from) activity_from=$2; shift 2 ;;
    --stop-at) stop_at=$2; shift 2 ;;
    --) shift; break ;;
    *) break ;;
  esac
done

if [ -z "$top" ]; then
  echo "$usage" >&2
  exit 2
fi
if [ -n "$stop_at" ] && [ -z "$log" ]; then
  echo "sim4: --stop-at needs --log, so that errors before the stop can be seen" >&2
  exit 2
fi
if ! command -v poppy >/dev/null 2>&1; then
  echo "sim4: poppy is not on PATH" >&2
  exit 2
fi

# Times are given in ns. Poppy counts in ticks of the finest precision, which is 1 ps for the bench and
# the cell models, and the activity file's header is checked against that.
ns_to_ticks() {
  awk -v ns="$1" 'BEGIN { printf "%.0f", ns * 1000 }'
}

# COMMAND
status_file=$(mktemp)
trap 'rm -f "$status_file"' EXIT
set -- sim --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps --status "$status_file" --status-ended "$@"
if [ $netlist -eq 1 ]; then
  set -- "$@" -nospecify
fi
if [ -n "$activity" ]; then
  set -- "$@" --activity "$activity" --activity-from "$(ns_to_ticks "$activity_from")"
  if [ -n "$activity_scope" ]; then
    set -- "$@" --activity-scope "$activity_scope"
  fi
fi
if [ -n "$stop_at" ]; then
  set -- "$@" -timeout "$(ns_to_ticks "$stop_at")"
fi

# RUN
if [ -n "$log" ]; then
  poppy "$@" > "$log" 2>&1
  result=$?
  cat "$log"
else
  poppy "$@"
  result=$?
fi

# A run stopped on purpose by --stop-at exits 1 with a time-out status. That counts as a pass unless the
# run reported an error before it.
ending=$(sed -n 2p "$status_file")
echo "sim4: poppy status: $(head -n 1 "$status_file"), $ending"
if [ -n "$stop_at" ] && [ "$result" -eq 1 ] && [ "${ending%% *}" = "timeout" ]; then
  if grep -q '^ERROR' "$log"; then
    echo "sim4: the run reported errors before it was stopped" >&2
  else
    result=0
  fi
fi

# ACTIVITY FILE
if [ -n "$activity" ] && [ "$result" -eq 0 ]; then
  if ! grep -q '^(TIMESCALE 1 ps)' "$activity"; then
    echo "sim4: $activity is not counted in ps, so its window is wrong" >&2
    result=1
  fi

  # Poppy escapes . and $ inside names, which OpenSTA's reader takes for other instances. The registers of a
  # synthesized netlist then get no activity.
  sed -i -e 's/\\\$/$/g' -e 's/\\\././g' "$activity"
fi
exit $result
