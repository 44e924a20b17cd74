#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/clock_report
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the functional constraints bounds the slew of every clock path at 5 ps, which no tree meets.
cp "$FUNC_SDC" "$bad_dir/bad.sdc"
echo 'set_max_transition -clock_path 5 [all_clocks]' >> "$bad_dir/bad.sdc"

CHECK_DIR=$bad_dir CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=$bad_dir/bad.sdc \
  ${OPENROAD:-openroad} -no_init -exit scripts/clock_report.tcl > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(CHECK|clock-path)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL clock_report: [0-9]* clock-tree pins are over' "$bad_dir/check.log"
