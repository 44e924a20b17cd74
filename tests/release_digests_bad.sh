#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/release_digests
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of a small DEF is recorded with its own digest, then changed by one character, and a second entry names
# a file that does not exist.
printf 'VERSION 5.8 ;\nDESIGN hornsea_dqc ;\nEND DESIGN\n' > "$bad_dir/good.def"
digest=$(sha256sum "$bad_dir/good.def" | cut -d ' ' -f 1)
sed 's/5.8/5.7/' "$bad_dir/good.def" > "$bad_dir/bad.def"

scripts/release_digests.sh "1.0:$bad_dir/good.def:$digest" > "$bad_dir/good.log" 2>&1
good=$?
scripts/release_digests.sh "1.0:$bad_dir/good.def:$digest" "1.1:$bad_dir/bad.def:$digest" \
  "1.2:$bad_dir/missing.def:$digest" > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(FAIL|CHECK)' "$bad_dir/check.log"
[ $good -eq 0 ] && [ $status -ne 0 ] && grep -q '^FAIL release 1.1: .* is ' "$bad_dir/check.log" \
  && grep -q '^FAIL release 1.2: no ' "$bad_dir/check.log"
