#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/idle_ratio
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

files=""
for file in $BENCH_FILES; do
  cp "$file" "$bad_dir/"
  files="$files $bad_dir/$(basename "$file")"
done
bench=$bad_dir/$(basename "$(echo $BENCH_FILES | tr ' ' '\n' | grep '_tb.sv$')")

# FAULT
# In the copy of the bench the idle run keeps both input streams running through its idle window, and
# its checks of a quiet window are taken out. The window's power is then close to full load.
awk '
  /task automatic test_idle\(\);/ { inside = 1 }
  inside && sub(/start_pass\(1'"'"'b0, 1'"'"'b0\);/, "start_pass(1'"'"'b1, 1'"'"'b1);") { started = 1 }
  inside && sub(/if \(row_taken != 0 \|\| pq_taken != 0\)/, "if (1'"'"'b0)") { quiet = 1 }
  inside && sub(/sink_quiet = 1'"'"'b1;/, "sink_quiet = 1'"'"'b0;") { sink = 1 }
  /endtask/ { inside = 0 }
  { print }
  END { if (!started || !quiet || !sink) exit 1 }
' "$bench" > "$bench.new" || { echo "idle_ratio_bad: the idle run of the bench has changed, so no bad copy was made"; exit 1; }
mv "$bench.new" "$bench"

# CASES
# Each case runs the check in a folder of its own. Both bounds are given in every case, empty where the case
# holds none, because a release's make line exports its own bounds to this test.
run_case() {
  case_dir=$bad_dir/$1
  shift
  mkdir -p "$case_dir"
  env "$@" CHECK_DIR="$case_dir" scripts/idle_ratio.sh "$FINAL_NETLIST" > "$case_dir/check.log" 2>&1
  echo $? > "$case_dir/status"
  grep -E '^(FIGURE|CHECK)' "$case_dir/check.log" | sed "s/^/$(basename "$case_dir"): /"
}

failed=0
expect() {
  name=$1
  outcome=$2
  pattern=$3
  status=$(cat "$bad_dir/$name/status")
  if [ "$outcome" = fail ] && [ "$status" -ne 0 ] && grep -Eq "$pattern" "$bad_dir/$name/check.log"; then
    return
  fi
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ] && grep -Eq "$pattern" "$bad_dir/$name/check.log"; then
    return
  fi
  echo "idle_ratio_bad: case $name should $outcome with a line matching '$pattern' (exit status $status)"
  failed=1
}

# Bounds that are not numbers
run_case load_text IDLE_LOAD_LIMIT_MW=24,5 IDLE_LIMIT_MW=
run_case idle_text IDLE_LOAD_LIMIT_MW= IDLE_LIMIT_MW="2.60 mW"
expect load_text fail '^CHECK FAIL idle_ratio: IDLE_LOAD_LIMIT_MW is not a number'
expect idle_text fail '^CHECK FAIL idle_ratio: IDLE_LIMIT_MW is not a number'

# Busy idle window, and the plain check
run_case busy_idle BENCH_FILES="$files" IDLE_LOAD_LIMIT_MW= IDLE_LIMIT_MW= &
run_case plain IDLE_LOAD_LIMIT_MW= IDLE_LIMIT_MW= &
wait
expect busy_idle fail '^CHECK FAIL idle_ratio: idle power is'
expect plain pass '^CHECK PASS idle_ratio: .*\(limit 15%\)$'
if grep -q '_limit_mw ' "$bad_dir/plain/idle_ratio/idle_ratio.txt"; then
  echo "idle_ratio_bad: the check without bounds names a bound in idle_ratio.txt"
  failed=1
fi

# Bounds 0.01 mW below and above the measured figures
load_mw=$(sed -n 's/^FIGURE workload_cell_power_mw //p' "$bad_dir/plain/check.log")
idle_mw=$(sed -n 's/^FIGURE idle_cell_power_mw //p' "$bad_dir/plain/check.log")
if [ -z "$load_mw" ] || [ -z "$idle_mw" ]; then
  echo "idle_ratio_bad: the plain check gives no standard-cell powers"
  exit 1
fi
shifted() {
  awk -v value="$1" -v step="$2" 'BEGIN { printf "%.4f", value + step }'
}
load_below=$(shifted "$load_mw" -0.01)
idle_below=$(shifted "$idle_mw" -0.01)
load_above=$(shifted "$load_mw" 0.01)
idle_above=$(shifted "$idle_mw" 0.01)
run_case load_bound IDLE_LOAD_LIMIT_MW="$load_below" IDLE_LIMIT_MW= &
run_case idle_bound IDLE_LOAD_LIMIT_MW= IDLE_LIMIT_MW="$idle_below" &
run_case both_bounds IDLE_LOAD_LIMIT_MW="$load_above" IDLE_LIMIT_MW="$idle_above" &
wait
expect load_bound fail "^CHECK FAIL idle_ratio: standard-cell power under load is [0-9.]+ mW, over its bound of $load_below mW$"
expect idle_bound fail "^CHECK FAIL idle_ratio: standard-cell idle power is [0-9.]+ mW, over its bound of $idle_below mW$"
expect both_bounds pass "^CHECK PASS idle_ratio: .*\(limit 15%\), [0-9.]+ mW under load \(bound $load_above mW\), [0-9.]+ mW idle \(bound $idle_above mW\)$"
for line in "workload_cell_power_limit_mw $load_above" "idle_cell_power_limit_mw $idle_above"; do
  if ! grep -qx "$line" "$bad_dir/both_bounds/idle_ratio/idle_ratio.txt"; then
    echo "idle_ratio_bad: idle_ratio.txt of the bounded check has no line '$line'"
    failed=1
  fi
done
exit $failed
