#!/bin/sh
set -u
checks_dir=${CHECKS_DIR:-build/checks}
bad_dir=$checks_dir/bad/power_breakdown
signoff_dir=${SIGNOFF_DIR:-build/signoff/hornsea_dqc}
config=${POWER_CONFIG:-signoff/hornsea_dqc.toml}
table=$signoff_dir/power/instances.tsv
report=$signoff_dir/report.json
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
failed=0

for file in "$table" "$report" "$checks_dir/idle_ratio/workload.saif" "$checks_dir/idle_ratio/idle.saif"; do
  [ -s "$file" ] || { echo "power_breakdown_bad: no $file"; exit 1; }
done
included=$(sed -n 's/^include *= *\[\(.*\)\].*/\1/p' "$config" | tr -d '",')
limits=$(grep -l '^macro_mw *=' "$config" $included 2> /dev/null | head -n 1)
[ -n "$limits" ] || { echo "power_breakdown_bad: neither $config nor what it includes holds macro_mw"; exit 1; }

# The good run keeps its timing sessions, and every run after it reuses them.
check() {
  python3 scripts/power_breakdown.py "$bad_dir/breakdown" --table "$2" --report "$report" --limits "$limits" \
    --def "${CHECK_DEF:-build/layout/final.def}" --spef "${CHECK_SPEF:-$checks_dir/final.spef}" \
    --sdc "${CHECK_SDC:-constraints/hornsea_dqc_func.sdc}" --load-saif "$checks_dir/idle_ratio/workload.saif" \
    --idle-saif "$checks_dir/idle_ratio/idle.saif" --scope "${BENCH_TOP:-hornsea_dqc_tb}/dut" --reuse \
    > "$bad_dir/$1.log" 2>&1
}

expect_failure() {
  status=$?
  grep -E '^CHECK' "$bad_dir/$1.log"
  if [ $status -eq 0 ] || ! grep -q "^CHECK FAIL power_breakdown: $2" "$bad_dir/$1.log" \
    || [ -e "$bad_dir/breakdown/classes.txt" ]; then
    echo "power_breakdown_bad: the $1 table did not fail as expected"
    failed=1
  fi
}

check good "$table"
status=$?
grep -E '^(note|CHECK)' "$bad_dir/good.log"
[ $status -eq 0 ] || { echo "power_breakdown_bad: the sign-off table fails, so the faults below would prove nothing"; exit 1; }

# CUT TABLE
# The copy stops in the middle of a row, as a table does whose writer was stopped.
size=$(wc -c < "$table")
head -c $((size * 3 / 5)) "$table" > "$bad_dir/cut.tsv"
[ "$(tail -c 1 "$bad_dir/cut.tsv" | od -An -c | tr -d ' ')" != '\n' ] || printf 'u_' >> "$bad_dir/cut.tsv"
check cut "$bad_dir/cut.tsv"
expect_failure cut ".*/cut.tsv line [0-9]*: the line is cut off"

# SUM OFF
# The first SRAM draws 1 mW more internal power, and its total is raised to match, so every row still adds
# up and only the sums of the table are wrong.
awk -F '\t' -v OFS='\t' '
  !done && $2 ~ /^fakeram/ { $3 = $3 + 1e-3; $6 = $6 + 1e-3; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$table" > "$bad_dir/sum.tsv" || { echo "power_breakdown_bad: the table holds no SRAM, so no bad copy was made"; exit 1; }
check sum "$bad_dir/sum.tsv"
expect_failure sum "the table sums to [0-9.]* mW for internal_power_mw, and the sign-off report gives [0-9.]* mW"

# UNKNOWN COLUMN
sed '1s/\tswitching_w\t/\tdynamic_w\t/' "$table" > "$bad_dir/column.tsv"
check column "$bad_dir/column.tsv"
expect_failure column ".*/column.tsv: unknown column 'dynamic_w'"

[ $failed -eq 0 ]
