#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/frozen_except
config=${FROZEN_CONFIG:-signoff/hornsea_dqc_eco.toml}
summary=${FROZEN_SUMMARY:-${LAYOUT_DIR:-build/eco/layout}/patch.json}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
[ -s "$summary" ] || { echo "no $summary, which the stage writes"; exit 1; }

check() {
  python3 scripts/frozen_except_check.py "$1" "$summary" > "$2" 2>&1
  status=$?
  grep -E '^(fault|CHECK)' "$2"
  return $status
}

check "$config" "$bad_dir/good.log" || { echo "$config fails as it is, so no fault below would count"; exit 1; }

# A configuration with no except list, for a stage that adds and changes no cell, fails on an except entry of its
# own and on a summary that lists a cell.
if ! grep -q '^except = \[' "$config"; then
  sed 's/^\[frozen\]$/&\nexcept = ["_999999_"]/' "$config" > "$bad_dir/extra.toml"
  check "$bad_dir/extra.toml" "$bad_dir/extra.log"
  [ $? -ne 0 ] && grep -q '^fault except entry _999999_ ' "$bad_dir/extra.log" || exit 1
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["frozen_except"] = ["spare_c00_flop0"]; \
    json.dump(d, open(sys.argv[2], "w"))' "$summary" "$bad_dir/listed.json"
  python3 scripts/frozen_except_check.py "$config" "$bad_dir/listed.json" > "$bad_dir/listed.log" 2>&1
  [ $? -ne 0 ] && grep -q '^fault stage entry spare_c00_flop0 is not under except$' "$bad_dir/listed.log"
  exit
fi

# DROPPED NAME
# The first plain name of the except list goes, or its first pattern where it holds patterns only.
python3 - "$config" "$bad_dir/dropped.toml" << 'END'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nexcept = [")
end = text.index("\n]", start)
entries = list(re.finditer(r'"([^"]*)",?[ ]?', text[start:end]))
if not entries:
    sys.exit(1)
entry = next((entry for entry in entries if "*" not in entry.group(1)), entries[0])
print(f"dropped {entry.group(1)}")
open(sys.argv[2], "w").write(text[:start + entry.start()] + text[start + entry.end():])
END
[ $? -eq 0 ] || { echo "no except list in $config"; exit 1; }
check "$bad_dir/dropped.toml" "$bad_dir/dropped.log"
[ $? -ne 0 ] && grep -q '^fault .* is not under except$' "$bad_dir/dropped.log" || exit 1

# EXTRA NAME
sed 's/^except = \[/&\n  "_999999_",/' "$config" > "$bad_dir/extra.toml"
cmp -s "$config" "$bad_dir/extra.toml" && { echo "no except list in $config"; exit 1; }
check "$bad_dir/extra.toml" "$bad_dir/extra.log"
[ $? -ne 0 ] && grep -q '^fault except entry _999999_ ' "$bad_dir/extra.log"
