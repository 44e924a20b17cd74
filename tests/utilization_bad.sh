#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/utilization
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the layout keeps only the lower half of its rows, which halves the core and doubles the
# starting utilization.
top=$(awk '$1 == "ROW" { if ($5 > top) top = $5 } END { print top }' "$CHECK_DEF")
awk -v half=$((top / 2)) '$1 == "ROW" && $5 > half { next } { print }' "$CHECK_DEF" > "$bad_dir/bad.def"

CHECK_DIR=$bad_dir CHECK_DEF=$bad_dir/bad.def FLOORPLAN_CFG=flow/floorplan.cfg \
  ${OPENROAD:-openroad} -no_init -exit scripts/utilization.tcl > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FIGURE|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL utilization: starting utilization' "$bad_dir/check.log"
