#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/scan_shift
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# The first flop of chain 0 in a copy of the netlist has its scan enable tied low, so it captures its data
# input and the chain loses the pattern. The structure is unchanged, so only the shift simulation sees it.
flop=$(awk '/^chain 0 /{getline; print; exit}' "$SCAN_CHAINS" | sed 's/\\//g')
if [ -z "$flop" ]; then
  echo "scan_shift_bad: no flop of chain 0 in $SCAN_CHAINS"
  exit 1
fi
awk -v flop="$flop" '
  index($0, " " flop " ") || index($0, " \\" flop " ") { inside = 1 }
  inside && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { inside = 0; changed = 1 }
  { print }
  END { if (!changed) exit 1 }
' "$FINAL_NETLIST" > "$bad_dir/bad.v" || { echo "scan_shift_bad: found no scan enable of $flop"; exit 1; }

CHECK_DIR=$bad_dir scripts/scan_shift.sh "$bad_dir/bad.v" > "$bad_dir/check.log" 2>&1
status=$?
cat "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL scan_shift: a chain does not return' "$bad_dir/check.log"
