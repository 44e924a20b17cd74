#!/bin/sh
set -u
source_root=$1
netlist_dir=$2
out_dir=$3
cases=tests/cases/mutants
outcomes=${4:-$cases/outcomes.txt}

rm -rf "$out_dir"
mkdir -p "$out_dir"
[ -s "$source_root/design.json" ] || { echo "no $source_root/design.json"; exit 1; }
[ -s "$netlist_dir/hints/hints.lec" ] || { echo "no synthesized netlist with hints in $netlist_dir"; exit 1; }

# CASES
# The unpatched sources come first, so that every later proof is against a netlist shown equal to the design.
# The proof exits 0 when the patched RTL is proved equal to the netlist, 1 on a difference and 2 with no answer.
failed=0
printf 'design equivalent\n' | cat - "$outcomes" > "$out_dir/cases.txt"
while read -r name expected; do
  work=$out_dir/$name
  mkdir -p "$work/src"
  cp -r "$source_root/rtl" "$source_root/design.json" "$work/src/"
  if [ "$name" != design ] && ! patch -d "$work/src" -p1 --quiet --no-backup-if-mismatch < "$cases/$name.patch"; then
    outcome="patch failed"
  else
    tools/mutant_eq.sh "$work" "$netlist_dir" < /dev/null > "$work/verdict.txt" 2>&1
    case $? in
      0) outcome=equivalent ;;
      1) outcome=different ;;
      *) outcome="no answer" ;;
    esac
  fi
  if [ "$outcome" = "$expected" ]; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%s %s: %s, expected %s\n' "$result" "$name" "$outcome" "$expected" | tee -a "$out_dir/outcomes.txt"
  sed 's/^/    /' "$work/verdict.txt"
done < "$out_dir/cases.txt"

echo "mutant-proofs: $failed of $(wc -l < "$out_dir/cases.txt") outcomes not as listed"
[ $failed -eq 0 ]
