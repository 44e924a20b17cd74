#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/slvt_share
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# Every LVT cell of a copy of the layout becomes its SLVT twin, which puts the share far over the limit.
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$CHECK_DEF" > "$bad_dir/bad.def"

CHECK_DIR=$bad_dir CHECK_DEF=$bad_dir/bad.def ${OPENROAD:-openroad} -no_init -exit scripts/slvt_share.tcl \
  > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FIGURE|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL slvt_share: SLVT is' "$bad_dir/check.log"
