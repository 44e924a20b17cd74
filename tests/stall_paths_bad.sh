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
[ $status -ne 0 ] && grep -q '^fault: freeze hold scan link .* is not timed' "$bad_dir/check_shift.log"
