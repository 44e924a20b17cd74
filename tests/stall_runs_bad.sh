#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/stall_runs
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# In a copy of the routed netlist the registered TREADY of the first unit captures a constant 1, so that unit
# never freezes when the sink drops TREADY and its quotients run ahead of the others.
[ -f "${FINAL_NETLIST:-}" ] || { echo "stall_runs_bad: no routed netlist (FINAL_NETLIST=${FINAL_NETLIST:-})"; exit 1; }
awk '
  $2 ~ /^\\u_stall\.g_copy\[0\]\.tready_q/ { inside = 1 }
  inside && sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)") { inside = 0; changed++ }
  { print }
  END { if (changed != 1) exit 1 }
' "$FINAL_NETLIST" > "$bad_dir/bad.v" || { echo "stall_runs_bad: found no single D input of u_stall.g_copy[0].tready_q"; exit 1; }

# The check runs in a make of its own, so the settings of the make that started this test are dropped.
env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL ${MAKE:-make} --no-print-directory -f scripts/checks.mk \
  check-stall-runs CHECKS_DIR="$bad_dir" FINAL_NETLIST="$bad_dir/bad.v" SYNTH_NETLIST="$SYNTH_NETLIST" \
  CELL_MODELS="$CELL_MODELS" SIM4="${SIM4:-tools/sim4.sh}" RTL_FILES="$RTL_FILES" BENCH_FILES="$BENCH_FILES" \
  BENCH_TOP="$BENCH_TOP" PERIOD_NS="$PERIOD_NS" > "$bad_dir/check.log" 2>&1
status=$?
cat "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^pass rtl backpressure' "$bad_dir/check.log" \
  && grep -q '^pass synth backpressure' "$bad_dir/check.log" && grep -q '^FAIL final backpressure' "$bad_dir/check.log" \
  && grep -q '^ERROR: .*: quotient [0-9]* .*: got .*, expected' "$bad_dir/stall_runs/final_backpressure.log"
