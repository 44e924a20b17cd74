#!/bin/sh
set -u
patch_dir=${LAYOUT_DIR:-build/eco/layout}
bad_dir=${CHECKS_DIR:-build/checks}/bad/patch_check
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
for file in new.tsv patched.tsv; do
  [ -s "$patch_dir/$file" ] || { echo "no $patch_dir/$file, which the patch stage writes"; exit 1; }
done

# FAULT
# The new data input of response bit 5 takes the net of bit 6.
awk -F '\t' -v OFS='\t' '
  $1 == "pin" && $2 ~ /^u_regfile\.rsp_read_data\\\[6\\\]/ && $4 == "D" { net = $6 }
  { lines[NR] = $0 }
  END {
    if (net == "") exit 1
    for (i = 1; i <= NR; i++) {
      split(lines[i], f, "\t")
      if (f[1] == "pin" && f[2] ~ /^u_regfile\.rsp_read_data\\\[5\\\]/ && f[4] == "D") {
        f[6] = net; lines[i] = f[1]; for (j = 2; j <= 8; j++) lines[i] = lines[i] OFS f[j]
      }
      print lines[i]
    }
  }' "$patch_dir/patched.tsv" > "$bad_dir/patched.tsv" || { echo "no data input of response bit 6"; exit 1; }
cmp -s "$patch_dir/patched.tsv" "$bad_dir/patched.tsv" && { echo "the fault changed nothing"; exit 1; }

lib=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
python3 flow/patch_cones.py --new "$patch_dir/new.tsv" --verify "$bad_dir/patched.tsv" \
  --liberty "$lib/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*" "$lib/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*" \
  --settings flow/patch_settings.json > "$bad_dir/check.log" 2>&1
status=$?
cat "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^patch check: .* [1-9][0-9]* differ$' "$bad_dir/check.log"
