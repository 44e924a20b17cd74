#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/signoff_excerpts
signoff_dir=${SIGNOFF_DIR:-build/signoff/hornsea_dqc}
rm -rf "$bad_dir"
mkdir -p "$bad_dir/signoff"

# FAULT
# A copy of the sign-off folder links to every report, except that the setup report of func at SS
# ends half-way through.
source_dir=$(cd "$signoff_dir" && pwd) || exit 1
cp -rs "$source_dir/report.json" "$source_dir/timing" "$source_dir/ir" "$bad_dir/signoff/" || exit 1
report=timing/func/SS/setup.rpt
rm "$bad_dir/signoff/$report"
lines=$(wc -l < "$source_dir/$report")
head -n $((lines / 2)) "$source_dir/$report" > "$bad_dir/signoff/$report"

scripts/signoff_excerpts.py "$bad_dir/signoff" "$bad_dir/excerpts" > "$bad_dir/check.log" 2>&1
status=$?
cat "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q "^signoff_excerpts: .*/$report: the path of line [0-9]* is cut off" "$bad_dir/check.log" \
  && [ ! -e "$bad_dir/excerpts/timing_setup_SS.txt" ]
