#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/stall_paths
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the functional constraints adds a multicycle path from the stall control and a false path
# from the raw TREADY to the registered TREADY copies.
cp "$FUNC_SDC" "$bad_dir/bad.sdc"
cat >> "$bad_dir/bad.sdc" <<'SDC'
set_multicycle_path 2 -setup -from [get_cells u_stall.*]
set_false_path -from [get_ports m_axis_q_tready] -to [get_cells u_stall.*]
SDC

CHECK_DIR=$bad_dir CHECK_CORNER=FF CHECK_SDC=$bad_dir/bad.sdc \
  ${OPENROAD:-openroad} -no_init -exit scripts/stall_paths.tcl > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^CHECK FAIL stall_paths: [0-9]* stall paths are covered' "$bad_dir/check.log" || exit 1

# SCAN LINKS
# A copy of the shift constraints holds the test enable of the clock gates at 1, which stops the rising
# clock edge at them, so the scan links into the gated flops have no clock.
cp "$SHIFT_SDC" "$bad_dir/bad_shift.sdc"
echo 'set_case_analysis 1 [get_pins *.u_icg/SE]' >> "$bad_dir/bad_shift.sdc"

CHECK_DIR=$bad_dir CHECK_MODE=shift CHECK_CORNER=FF CHECK_SDC=$bad_dir/bad_shift.sdc \
  ${OPENROAD:-openroad} -no_init -exit scripts/stall_paths.tcl > "$bad_dir/check_shift.log" 2>&1
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/check_shift.log"
[ $status -ne 0 ] && grep -q '^fault: freeze hold scan link .* is not timed' "$bad_dir/check_shift.log" || exit 1

# SRAM GATE ENABLES
# A copy of the layout leaves the enable of one SRAM clock gate unconnected, as a gate whose enable missed the
# freeze would be. A layout without SRAM gates has no such pin to cut, and its tables must show the kind absent.
enable=$(sed -n 's/^sram gate enable \([^ ]*\) for .*/\1/p' "$bad_dir/check.log" | head -n 1)
if [ -z "$enable" ]; then
  grep '^sram gates' "$bad_dir/check.log"
  grep -q '^sram gates: none in this layout' "$bad_dir/check.log" \
    && grep -Eq '^freeze +setup +func +FF +sram_gate_enable +0 +absent ' "$bad_dir/stall_paths_func_FF.table" || exit 1
  echo "stall_paths_bad: no SRAM clock gate in this layout, so no copy without an SRAM gate enable is made"
  exit 0
fi
instance=$(echo "${enable%/ENA}" | sed 's/\[/\\[/g; s/\]/\\]/g')
PIN="( $instance ENA )" awk '
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets && index($0, ENVIRON["PIN"]) {
    at = index($0, ENVIRON["PIN"])
    $0 = substr($0, 1, at - 1) substr($0, at + length(ENVIRON["PIN"]))
    cut++
  }
  { print }
  END { if (cut != 1) exit 1 }
' "$CHECK_DEF" > "$bad_dir/bad.def" || { echo "stall_paths_bad: no single net of $CHECK_DEF connects $enable"; exit 1; }

mkdir -p "$bad_dir/sram_gate"
CHECK_DIR=$bad_dir/sram_gate CHECK_DEF=$bad_dir/bad.def CHECK_CORNER=FF CHECK_SDC=$FUNC_SDC \
  ${OPENROAD:-openroad} -no_init -exit scripts/stall_paths.tcl > "$bad_dir/check_sram_gate.log" 2>&1
status=$?
grep -E '^(sram gates|fault|CHECK)' "$bad_dir/check_sram_gate.log"
[ $status -ne 0 ] && grep -qxF "fault: no timed freeze setup path reaches SRAM gate enable $enable" "$bad_dir/check_sram_gate.log" \
  && grep -q '^CHECK FAIL stall_paths: 1 of [0-9]* SRAM gate enables are reached by no timed freeze path' \
    "$bad_dir/check_sram_gate.log"
