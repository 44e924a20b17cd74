#!/bin/sh
set -u

# Each argument is RELEASE:DEF:SHA256, the final DEF of a release as its release run recorded it.
[ $# -gt 0 ] || { echo "CHECK FAIL release_digests: no release given"; exit 1; }
failed=0
for entry in "$@"; do
  release=${entry%%:*}
  rest=${entry#*:}
  def=${rest%%:*}
  expected=${rest#*:}
  if [ -z "$release" ] || [ -z "$def" ] || [ ${#expected} -ne 64 ]; then
    echo "FAIL cannot read the entry $entry"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -f "$def" ]; then
    echo "FAIL release $release: no $def"
    failed=$((failed + 1))
    continue
  fi
  actual=$(sha256sum "$def" | cut -d ' ' -f 1)
  if [ "$actual" = "$expected" ]; then
    echo "release $release: $def $actual"
  else
    echo "FAIL release $release: $def is $actual, recorded $expected"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "CHECK FAIL release_digests: $failed of $# final DEFs differ from their records or are missing"
  exit 1
fi
echo "CHECK PASS release_digests: $# final DEFs equal their records"
