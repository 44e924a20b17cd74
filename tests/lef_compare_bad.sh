#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/lef_compare
layout_dir=${LAYOUT_DIR:-build/layout}
reference=${LEF_REFERENCE:-build/metal/layout/final.lef}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the abstract moves one quotient pin from its layer to M3 and drops one VSS strap.
sed -e '/^  PIN m_axis_q_tdata\[0\]$/,/^  END m_axis_q_tdata\[0\]$/s/LAYER M[46] ;/LAYER M3 ;/' "$layout_dir/final.lef" \
  | awk '/^  PIN VSS$/ { vss = 1 } vss && /^ +RECT / && !dropped { dropped = 1; next } { print }' > "$bad_dir/bad.lef"

python3 scripts/lef_compare.py --reference "$reference" --lef "$bad_dir/bad.lef" --macro hornsea_dqc \
  > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FAIL|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^FAIL signal pin m_axis_q_tdata\[0\] differs' "$bad_dir/check.log" \
  && grep -q '^FAIL power pin VSS lost 1 ' "$bad_dir/check.log"
