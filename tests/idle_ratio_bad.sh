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

CHECK_DIR=$bad_dir BENCH_FILES="$files" scripts/idle_ratio.sh "$FINAL_NETLIST" > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FIGURE|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL idle_ratio: idle power is' "$bad_dir/check.log"
