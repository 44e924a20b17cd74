#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/correlation
signoff_dir=${SIGNOFF_DIR:-build/signoff/hornsea_dqc}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# ENDPOINTS FROM SIGN-OFF'S OWN REPORTS
# Every path of the four reports becomes a row whose flow reading equals sign-off's, so the table passes on
# these inputs before each fault is put in.
reports=""
for entry in func:setup:SS func:hold:FF shift:setup:SS shift:hold:FF; do
  mode=${entry%%:*}
  check=$(echo "$entry" | cut -d: -f2)
  corner=${entry##*:}
  report=$signoff_dir/timing/$mode/$corner/$check.rpt
  [ -r "$report" ] || { echo "cannot read $report"; exit 1; }
  reports="$reports --report $mode:$check=$report"
done
printf 'mode\tcheck\tendpoint\tflow_ps\tsignoff_parasitics_ps\n' > "$bad_dir/endpoints.tsv"
for entry in func:setup:SS func:hold:FF shift:setup:SS shift:hold:FF; do
  mode=${entry%%:*}
  check=$(echo "$entry" | cut -d: -f2)
  corner=${entry##*:}
  awk -v mode="$mode" -v check="$check" '
    /^Startpoint:/ { arrived = 0 }
    !arrived { for (i = 1; i < NF; i++) if ($i == "^" || $i == "v") pin = $(i + 1) }
    /data arrival time/ { arrived = 1 }
    /slack \((MET|VIOLATED)\)/ { printf "%s\t%s\t%s\t%.2f\t%.2f\n", mode, check, pin, $1 * 1000, $1 * 1000 }
  ' "$signoff_dir/timing/$mode/$corner/$check.rpt" >> "$bad_dir/endpoints.tsv"
done
bounds="--bound func:setup=$(awk "BEGIN { print ${PERIOD_NS:-0.943} * 20 }") --bound func:hold=3 --bound shift:setup=200 \
  --bound shift:hold=3"

python3 scripts/correlation_table.py "$bad_dir/endpoints.tsv" $reports $bounds > "$bad_dir/good.log" 2>&1
status=$?
tail -1 "$bad_dir/good.log"
[ $status -eq 0 ] && tail -1 "$bad_dir/good.log" | grep -qx 'correlation: PASS' || exit 1

# FAULT 1
# A copy of the shift-mode hold report at FF lacks the section of the pclk paths.
mkdir -p "$bad_dir/timing/shift/FF"
awk '
  /^Startpoint:/ { block = ""; inside = 1 }
  inside { block = block $0 "\n"; if ($0 ~ /slack \((MET|VIOLATED)\)/) { if (block !~ /Path Group: pclk\n/) printf "%s", block; inside = 0 }; next }
  { print }
' "$signoff_dir/timing/shift/FF/hold.rpt" > "$bad_dir/timing/shift/FF/hold.rpt"
missing=$(echo "$reports" | sed "s|shift:hold=[^ ]*|shift:hold=$bad_dir/timing/shift/FF/hold.rpt|")

python3 scripts/correlation_table.py "$bad_dir/endpoints.tsv" $missing $bounds > "$bad_dir/missing.log" 2>&1
status=$?
cat "$bad_dir/missing.log"
[ $status -ne 0 ] && grep -q "^correlation table: .*/timing/shift/FF/hold.rpt holds no path of group pclk" "$bad_dir/missing.log" \
  || exit 1

# FAULT 2
# The flow reads the worst shift-mode hold end 3.5 ps below sign-off, over the 3 ps bound.
awk -F '\t' -v OFS='\t' '
  $1 == "shift" && $2 == "hold" && (worst == "" || $4 + 0 < worst) { worst = $4 + 0 }
  { rows[NR] = $0 }
  END {
    for (n = 1; n <= NR; n++) {
      split(rows[n], field, "\t")
      if (!done && field[1] == "shift" && field[2] == "hold" && field[4] + 0 == worst) {
        field[4] = sprintf("%.2f", worst - 3.5); done = 1
        print field[1], field[2], field[3], field[4], field[5]
      } else print rows[n]
    }
  }
' "$bad_dir/endpoints.tsv" > "$bad_dir/endpoints_bound.tsv"

python3 scripts/correlation_table.py "$bad_dir/endpoints_bound.tsv" $reports $bounds > "$bad_dir/bound.log" 2>&1
status=$?
grep -E '^(func|shift) (setup|hold):|^correlation' "$bad_dir/bound.log"
[ $status -ne 0 ] && grep -q '^shift hold: .*largest endpoint difference 3.50 ps, bound 3 ps: FAIL$' "$bad_dir/bound.log" \
  && tail -1 "$bad_dir/bound.log" | grep -qx 'correlation: FAIL in shift hold'
