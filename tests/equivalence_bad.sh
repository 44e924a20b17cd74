#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/equivalence
base=${BASE_LAYOUT:-build/layout}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
[ -s "$base/6_eco.odb" ] || { echo "no $base/6_eco.odb"; exit 1; }

# FAULT
# The base's netlist against the RTL of release 1.1: it has no STALL_CYCLES and the old ID.
# Only the proof runs, so that nothing of either layout is built again.
${MAKE:-make} --no-print-directory eq BUILD=build/eco DESIGN=build/eco/design.json EQ_DATABASE="$base/6_eco.odb" \
  EQ_DIR="$bad_dir/eq" STAMPS="$bad_dir/stamps" > "$bad_dir/check.log" 2>&1
status=$?
grep -E 'Verdict' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' "$bad_dir/check.log"
