#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/four_state
rm -rf "$bad_dir"
mkdir -p "$bad_dir/rtl"

files=""
for file in $RTL_FILES; do
  cp "$file" "$bad_dir/rtl/"
  files="$files $bad_dir/rtl/$(basename "$file")"
done

# FAULT
# The bypass cell of the copy's reset synchronizer takes a constant 1 in place of the synchronized reset.
# In functional mode no register is then reset, and the control outputs stay unknown.
sed -i 's/\.B2 *(held)/.B2 (1'"'"'b1)/' "$bad_dir/rtl/dqc_reset_sync.sv"
if ! grep -q "\.B2 (1'b1)" "$bad_dir/rtl/dqc_reset_sync.sv"; then
  echo "four_state_bad: the reset synchronizer has changed, so no bad copy was made"
  exit 1
fi

CHECK_DIR=$bad_dir RTL_FILES="$files" scripts/four_state_sim.sh rtl > "$bad_dir/check.log" 2>&1
status=$?
cat "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL four_state' "$bad_dir/check.log"
