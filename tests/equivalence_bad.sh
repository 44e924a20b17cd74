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
[ $? -eq 0 ] || exit 1

# SWAPPED NAMES
# On a metal-only layout, the two staging flops read under each other's register names. The proof must not pass.
if [ -n "${EQ_NAMES:-}" ]; then
  [ -s "$EQ_NAMES" ] || { echo "no $EQ_NAMES"; exit 1; }
  build=$(dirname "${LAYOUT_DIR:-build/metal/layout}")
  awk '$2 ~ /alpha_low_staged/ { low = $1 } $2 ~ /alpha_high_staged/ { high = $1 } { line[NR] = $0; spare[NR] = $1 }
    END { if (!low || !high) exit 1
          for (i = 1; i <= NR; i++) { s = line[i]; if (spare[i] == low) sub(low, high, s); else if (spare[i] == high) sub(high, low, s); print s } }' \
    "$EQ_NAMES" > "$bad_dir/swapped_names.txt" || { echo "no staging flops in $EQ_NAMES"; exit 1; }
  ${MAKE:-make} --no-print-directory eq BUILD="$build" DESIGN="$build/design.json" EQ_DATABASE="$build/layout/6_eco.odb" \
    EQ_DIR="$bad_dir/eq_swapped" STAMPS="$bad_dir/stamps_swapped" EQ_RENAME="$bad_dir/swapped_names.txt" \
    > "$bad_dir/swapped.log" 2>&1
  status=$?
  grep -E 'Verdict' "$bad_dir/swapped.log" | cut -c1-160
  [ $status -ne 0 ] && ! grep -q 'Verdict: EQUIVALENT' "$bad_dir/swapped.log"
fi
