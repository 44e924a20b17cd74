#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/ir_pitch
config=${POWER_CONFIG:-signoff/hornsea_dqc.toml}
openroad=${OPENROAD:-openroad}
rm -rf "$bad_dir"
mkdir -p "$bad_dir/power" "$bad_dir/grid"
failed=0

# MISSING SRAM POWER
# A copy of the configuration includes a copy of the file with the [power] table, whose macro_mw line has lost
# the 128x64 SRAM. The power step must stop on the alpha macros.
included=$(sed -n 's/^include *= *\[\(.*\)\].*/\1/p' "$config" | tr -d '",')
limits=$(grep -l '^macro_mw *=' $included 2> /dev/null | head -n 1)
if [ -z "$limits" ]; then
  echo "ir_pitch_bad: no file that $config includes holds macro_mw, so no bad copy was made"
  exit 1
fi
sed 's/, *fakeram7_128x64 *= *[0-9.]*//; s/fakeram7_128x64 *= *[0-9.]*, *//' "$limits" > "$bad_dir/limits.toml"
sed "s|\"$limits\"|\"$bad_dir/limits.toml\"|" "$config" > "$bad_dir/config.toml"
if grep -q fakeram7_128x64 "$bad_dir/limits.toml" || ! grep -q "$bad_dir/limits.toml" "$bad_dir/config.toml"; then
  echo "ir_pitch_bad: the macro_mw line of $limits has changed, so no bad copy was made"
  exit 1
fi
CHECK_DIR=$bad_dir/power CHECK_IR_STEP=power CHECK_POWER_CONFIG=$bad_dir/config.toml \
  $openroad -no_init -exit scripts/ir_pitch.tcl > "$bad_dir/power.log" 2>&1
status=$?
grep -E '^CHECK' "$bad_dir/power.log"
if [ $status -eq 0 ] || ! grep -q '^CHECK FAIL ir_pitch: no analysis power for fakeram7_128x64' "$bad_dir/power.log"
then
  echo "ir_pitch_bad: the power step did not stop on the missing SRAM power"
  failed=1
fi

# BOUND BELOW THE DROP
# Every instance of the layout draws 0.5 uW, about the block's load in all, and each rail is bound to 1 mV.
awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" { print "{" $2 "}", 5e-7 }' "$CHECK_DEF" > "$bad_dir/grid/instance_power.txt"
CHECK_DIR=$bad_dir/grid CHECK_IR_STEP=grid CHECK_POWER_CONFIG=$config CHECK_IR_VDD_LIMIT_MV=1 \
  CHECK_IR_VSS_LIMIT_MV=1 $openroad -no_init -exit scripts/ir_pitch.tcl > "$bad_dir/grid.log" 2>&1
status=$?
grep -E '^(VDD|VSS) nominal:|^CHECK' "$bad_dir/grid.log"
expected='^CHECK FAIL ir_pitch: static drop at the nominal points: VDD .* over 1 mV .*; VSS .* over 1 mV '
if [ $status -eq 0 ] || ! grep -q "$expected" "$bad_dir/grid.log"; then
  echo "ir_pitch_bad: the grid step did not fail on the 1 mV bounds"
  failed=1
fi

[ $failed -eq 0 ]
