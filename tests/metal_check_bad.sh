#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/metal/checks}/bad/metal_check
layout_dir=${LAYOUT_DIR:-build/metal/layout}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
for file in new.tsv edited.tsv registers.txt; do
  [ -s "$layout_dir/$file" ] || { echo "no $layout_dir/$file, which the metal-only stage writes"; exit 1; }
done

check() {
  python3 flow/metal_check.py --new "$layout_dir/new.tsv" --layout "$1" --map "$2" \
    --liberty "$lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*" "$lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*" \
    --settings flow/patch_settings.json > "$3" 2>&1
  status=$?
  grep -E '^(metal check|  differs)' "$3"
  return $status
}

check "$layout_dir/edited.tsv" "$layout_dir/registers.txt" "$bad_dir/good.log" \
  || { echo "the stage's own netlist fails, so no fault below would count"; exit 1; }

# WRONG POLARITY
# The first spare gate input that an edit moved onto a base net takes the net's other polarity, which the same
# driver's register gives: the limb bit's register output in place of its inverter.
awk -F'\t' 'BEGIN { OFS = "\t" }
  !done && $1 == "pin" && $2 ~ /^spare_c50_aoi22$/ && $4 == "B1" { $6 = "_000269_"; done = 1 }
  { print }
  END { if (!done) exit 1 }' "$layout_dir/edited.tsv" > "$bad_dir/polarity.tsv" || { echo "no edited B1 pin"; exit 1; }
check "$bad_dir/polarity.tsv" "$layout_dir/registers.txt" "$bad_dir/polarity.log"
[ $? -ne 0 ] && grep -q 'differs: u_regfile.alpha_order' "$bad_dir/polarity.log" || exit 1

# SWAPPED REGISTERS
# The two staging registers change places in the map.
awk '$1 == "u_regfile.alpha_low_staged" { $1 = "u_regfile.alpha_high_staged"; print; next }
  $1 == "u_regfile.alpha_high_staged" { $1 = "u_regfile.alpha_low_staged" } { print }' \
  "$layout_dir/registers.txt" > "$bad_dir/swapped.txt"
check "$layout_dir/edited.tsv" "$bad_dir/swapped.txt" "$bad_dir/swapped.log"
[ $? -ne 0 ] && grep -q 'differs' "$bad_dir/swapped.log"
