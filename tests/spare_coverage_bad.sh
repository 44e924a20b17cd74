#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/spare_coverage
def=${CHECK_DEF:-build/spare/layout/final.def}
lef_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
[ -s "$def" ] || { echo "no $def"; exit 1; }

check() {
  python3 scripts/spare_coverage.py --def "$1" --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" --lef "$lef_dir/fakeram_256x128.lef" \
    --lef "$lef_dir/fakeram7_256x32.lef" --lef "$lef_dir/fakeram7_128x64.lef" ${3:-${SPARE_COVERAGE_ARGS:-}} > "$2" 2>&1
}

check "$def" "$bad_dir/good.log"
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/good.log"
[ $status -eq 0 ] || { echo "the good layout fails, so the fault below would prove nothing"; exit 1; }

# FAULT
# The cluster nearest the lower left corner of the core loses all its cells. A corner cluster has neighbours
# on two sides only, so its loss leaves the largest gap.
awk '
  FNR == 1 { pass++ }
  $1 == "-" && $2 ~ /^spare_c[0-9][0-9]_/ && match($0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) {
    if (pass == 1) {
      split(substr($0, RSTART, RLENGTH), place, " ")
      cluster = substr($2, 8, 2)
      sum[cluster] += place[3] + place[4]
      cells[cluster]++
      next
    }
    if (substr($2, 8, 2) == chosen) {
      if ($NF != ";") exit 1
      removed++
      next
    }
  }
  pass == 1 { next }
  FNR == 1 {
    for (cluster in sum) if (chosen == "" || sum[cluster] / cells[cluster] < best) {
      chosen = cluster
      best = sum[cluster] / cells[cluster]
    }
  }
  $1 == "COMPONENTS" { $2 = $2 - cells[chosen] }
  { print }
  END { if (!removed || removed != cells[chosen]) exit 1; print chosen > "/dev/stderr" }
' "$def" "$def" > "$bad_dir/bad.def" 2> "$bad_dir/cluster.txt" || { echo "no spare cluster was removed"; exit 1; }
echo "removed cluster $(cat "$bad_dir/cluster.txt")"

check "$bad_dir/bad.def" "$bad_dir/check.log"
status=$?
grep -E '^(FIGURE spare_clusters|fault|CHECK)' "$bad_dir/check.log"

# Where the bounds are reported rather than held, the lost cluster must show as more kinds outside them, and a
# list of used spares that names a cell the layout lacks must fail.
case "${SPARE_COVERAGE_ARGS:-}" in
  *--report-bounds*)
    good=$(grep -c '^outside' "$bad_dir/good.log")
    bad=$(grep -c '^outside' "$bad_dir/check.log")
    echo "kinds outside the bounds: $good on the layout, $bad without the cluster"
    [ $status -eq 0 ] && [ "$bad" -gt "$good" ] || exit 1
    echo '{"spares_used": ["spare_c99_nand2"]}' > "$bad_dir/used.json"
    check "$def" "$bad_dir/used.log" "--used $bad_dir/used.json --report-bounds"
    status=$?
    grep -E '^CHECK' "$bad_dir/used.log"
    [ $status -ne 0 ] && grep -q 'names spares that the layout lacks' "$bad_dir/used.log"
    exit
    ;;
esac
[ $status -ne 0 ] && grep -q '^fault .* sites are over' "$bad_dir/check.log"
