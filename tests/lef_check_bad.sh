#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/lef_check
layout_dir=${LAYOUT_DIR:-build/layout}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the abstract moves one quotient pin from M6 down to M3 and loses its M9 obstruction.
sed -e '/^  PIN m_axis_q_tdata\[0\]$/,/^  END m_axis_q_tdata\[0\]$/s/LAYER M6 ;/LAYER M3 ;/' \
  -e '/^  OBS$/,/^  END$/{/LAYER M9 ;/,+1d}' "$layout_dir/final.lef" > "$bad_dir/bad.lef"

python3 scripts/lef_check.py --lef "$bad_dir/bad.lef" --macro hornsea_dqc --floorplan flow/floorplan.cfg \
  --def "${CHECK_DEF:-$layout_dir/final.def}" > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FAIL|lef check)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^FAIL obstruction covers the outline on M9' "$bad_dir/check.log" \
  && grep -q '^FAIL 1 pins off their layers' "$bad_dir/check.log"
