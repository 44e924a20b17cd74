#!/bin/sh
set -u

netlist=${1:-}
check_dir=${CHECK_DIR:-build/checks}/idle_ratio
sim=${SIM4:-tools/sim4.sh}
openroad=${OPENROAD:-openroad}
period_ns=${PERIOD_NS:-0.943}
limit_pct=15
mkdir -p "$check_dir"

fail() {
  echo "CHECK FAIL idle_ratio: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist (usage: scripts/idle_ratio.sh NETLIST.v, with CHECK_DEF, CHECK_SPEF and CHECK_SDC of the same layout)"
[ -f "${CELL_MODELS:-}" ] || fail "no cell models (CELL_MODELS=${CELL_MODELS:-})"
[ -n "${BENCH_FILES:-}" ] || fail "BENCH_FILES is not set"
[ -n "${BENCH_TOP:-}" ] || fail "BENCH_TOP is not set"
models=$(ls tb/sram/*.sv tb/cells/*.sv 2>/dev/null)

# BOUNDS
# A release may also bound standard-cell power in mW under load and idle. An empty bound is not held.
load_limit_mw=${IDLE_LOAD_LIMIT_MW:-}
idle_limit_mw=${IDLE_LIMIT_MW:-}
for bound in "IDLE_LOAD_LIMIT_MW=$load_limit_mw" "IDLE_LIMIT_MW=$idle_limit_mw"; do
  case ${bound#*=} in
    "" ) ;;
    .* | *. | *.*.* | *[!0-9.]* ) fail "${bound%%=*} is not a number of mW: ${bound#*=}" ;;
  esac
done

figure() {
  value=$(sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1)
  [ -n "$value" ] && echo "$value"
}

# WINDOWS
# The bench prints the idle window of its idle run and the steady window of its workload run. Each run
# goes once in full on the netlist, which must pass, and again with activity recorded over its window
# only, stopping at the window's end.
printf '%s\n' "$netlist" "$CELL_MODELS" $models $BENCH_FILES > "$check_dir/netlist.f"
for run in idle workload; do
  log=$check_dir/netlist_$run.log
  "$sim" --top "$BENCH_TOP" --netlist --seed 1 --log "$log" -- -f "$check_dir/netlist.f" +test=$run \
    +period_ns=$period_ns > /dev/null 2>&1
  status=$?
  if [ $status -ne 0 ] || [ "$(tail -n 2 "$log" | grep -c '^BENCH PASS')" -eq 0 ]; then
    grep -iE 'error|BENCH' "$log" | head -10
    fail "the $run run fails on the netlist ($log)"
  fi
done
idle_start=$(figure idle_start_ns "$check_dir/netlist_idle.log") || fail "no FIGURE idle_start_ns from the bench"
idle_end=$(figure idle_end_ns "$check_dir/netlist_idle.log") || fail "no FIGURE idle_end_ns from the bench"
load_start=$(figure load_start_ns "$check_dir/netlist_workload.log") || fail "no FIGURE load_start_ns from the bench"
load_end=$(figure load_end_ns "$check_dir/netlist_workload.log") || fail "no FIGURE load_end_ns from the bench"
echo "idle window $idle_start to $idle_end ns, load window $load_start to $load_end ns"

# ACTIVITY
for run in idle workload; do
  if [ $run = idle ]; then
    start=$idle_start
    end=$idle_end
  else
    start=$load_start
    end=$load_end
  fi
  log=$check_dir/activity_$run.log
  saif=$check_dir/$run.saif
  rm -f "$saif"
  "$sim" --top "$BENCH_TOP" --netlist --seed 1 --log "$log" --activity "$saif" \
    --activity-scope "$BENCH_TOP.dut" --activity-from "$start" --stop-at "$end" \
    -- -f "$check_dir/netlist.f" +test=$run +period_ns=$period_ns > /dev/null 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$saif" ]; then
    grep -iE 'error|BENCH' "$log" | head -10
    fail "the $run run on the netlist did not reach $end ns ($log)"
  fi
done

# POWER
# Power is taken at the typical corner, as sign-off takes it.
corner=${POWER_CORNER:-TT}
for run in idle workload; do
  CHECK_DIR=$check_dir CHECK_LABEL=$run CHECK_CORNER=$corner CHECK_SAIF=$check_dir/$run.saif \
    CHECK_SAIF_SCOPE="$BENCH_TOP/dut" "$openroad" -no_init -exit scripts/power.tcl > "$check_dir/power_$run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^CHECK PASS' "$check_dir/power_$run.log"; then
    grep -iE '^CHECK|error' "$check_dir/power_$run.log" | head -10
    fail "no power for the $run run ($check_dir/power_$run.log)"
  fi
done

# TABLE
# Powers in mW. The clock share is the clock group of the power report against the run's standard cells
# and against the whole block with its SRAMs.
{
  printf '%-9s %-19s %-6s %9s %9s %9s %9s %9s %7s %7s %9s %9s\n' run "window (ns)" corner switching internal \
    leakage cells clock "% cells" "% all" sram block
  for run in idle workload; do
    log=$check_dir/power_$run.log
    values=""
    for name in cell_switching_mw cell_internal_mw cell_leakage_mw cell_power_mw clock_mw \
        clock_share_of_cells_pct clock_share_of_design_pct macro_mw design_power_mw; do
      value=$(figure ${run}_$name "$log") || fail "no ${run}_$name in $log"
      values="$values $value"
    done
    if [ $run = idle ]; then
      window="$idle_start-$idle_end"
    else
      window="$load_start-$load_end"
    fi
    printf '%-9s %-19s %-6s %9s %9s %9s %9s %9s %7s %7s %9s %9s\n' $run "$window" "$corner" $values
  done
} > "$check_dir/power_table.txt"
sed 's/^/power /' "$check_dir/power_table.txt"

# RATIO
idle_mw=$(figure idle_cell_power_mw "$check_dir/power_idle.log") || fail "no idle power"
load_mw=$(figure workload_cell_power_mw "$check_dir/power_workload.log") || fail "no workload power"
ratio=$(awk -v idle="$idle_mw" -v load="$load_mw" 'BEGIN { if (load > 0) printf "%.2f", 100 * idle / load; else print "none" }')
[ "$ratio" != none ] || fail "the workload has no power"
{
  echo "power_corner $corner"
  echo "idle_window_ns $idle_start $idle_end"
  echo "workload_window_ns $load_start $load_end"
  cat "$check_dir/power_idle.txt" "$check_dir/power_workload.txt"
  echo "idle_ratio_pct $ratio"
  echo "idle_ratio_limit_pct $limit_pct"
  [ -z "$load_limit_mw" ] || echo "workload_cell_power_limit_mw $load_limit_mw"
  [ -z "$idle_limit_mw" ] || echo "idle_cell_power_limit_mw $idle_limit_mw"
} > "$check_dir/idle_ratio.txt"
echo "FIGURE idle_cell_power_mw $idle_mw"
echo "FIGURE workload_cell_power_mw $load_mw"
echo "FIGURE idle_ratio_pct $ratio"

over() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value > limit) }'
}

faults=""
held=""
if over "$ratio" $limit_pct; then
  faults="idle power is $ratio% of full load, over the specification's $limit_pct%"
fi
if [ -n "$load_limit_mw" ]; then
  if over "$load_mw" "$load_limit_mw"; then
    faults="${faults:+$faults, and }standard-cell power under load is $load_mw mW, over its bound of $load_limit_mw mW"
  fi
  held="$held, $load_mw mW under load (bound $load_limit_mw mW)"
fi
if [ -n "$idle_limit_mw" ]; then
  if over "$idle_mw" "$idle_limit_mw"; then
    faults="${faults:+$faults, and }standard-cell idle power is $idle_mw mW, over its bound of $idle_limit_mw mW"
  fi
  held="$held, $idle_mw mW idle (bound $idle_limit_mw mW)"
fi
[ -z "$faults" ] || fail "$faults"
echo "CHECK PASS idle_ratio: standard-cell idle power is $ratio% of full load at $corner (limit $limit_pct%)$held"
