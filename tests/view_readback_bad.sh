#!/bin/sh
set -u
bad_dir=${CHECKS_DIR:-build/checks}/bad/view_readback
layout_dir=${LAYOUT_DIR:-build/layout}
export FUNC_SDC=${FUNC_SDC:-constraints/hornsea_dqc_func.sdc}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"

# FAULT
# A copy of the slow timing view asks 60 ps less hold at m_axis_q_tready and gives m_axis_q_tvalid a clock-to-output
# time a quarter shorter, so that both read better than the routed block.
python3 - "$layout_dir/final_slow.lib" "$bad_dir/bad.lib" <<'PYTHON'
import re
import sys

pin = timing_type = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as output:
    for line in source:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            timing_type = found.group(1)
        if line.lstrip().startswith("sdf_cond"):
            timing_type = "early"
        numbers = re.match(r'(\s*(?:values\()?")([-0-9.,]+)(".*)', line)
        if numbers and (pin, timing_type) in (("m_axis_q_tready", "hold_rising"), ("m_axis_q_tvalid", "rising_edge")):
            change = (lambda value: value - 60) if timing_type == "hold_rising" else (lambda value: value * 0.75)
            values = ",".join(f"{change(float(value)):.2f}" for value in numbers.group(2).split(","))
            line = f"{numbers.group(1)}{values}{numbers.group(3)}\n"
        output.write(line)
PYTHON
python3 scripts/view_wrapper.py --liberty "$bad_dir/bad.lib" --cell hornsea_dqc --module hornsea_dqc_wrapper \
  --output "$bad_dir/wrapper.v"

CHECK_DIR=$bad_dir/block READBACK_STEP=block READBACK_CORNER=SS CHECK_DEF=${CHECK_DEF:-$layout_dir/final.def} \
  CHECK_SPEF=${VIEW_SPEF:-$layout_dir/final_SS.spef} READBACK_OUTPUT=$bad_dir/block.tsv \
  READBACK_INSERTION=$bad_dir/insertion.tsv \
  ${OPENROAD:-openroad} -no_init -exit scripts/view_readback.tcl > "$bad_dir/block.log" 2>&1 || exit 1
CHECK_DIR=$bad_dir/view READBACK_STEP=view READBACK_CORNER=SS VIEW_LIB=$bad_dir/bad.lib \
  VIEW_LEF=$layout_dir/final.lef VIEW_WRAPPER=$bad_dir/wrapper.v READBACK_OUTPUT=$bad_dir/view.tsv \
  READBACK_INSERTION=$bad_dir/insertion.tsv READBACK_BALANCED=$bad_dir/view_balanced.tsv \
  ${OPENROAD:-openroad} -no_init -exit scripts/view_readback.tcl > "$bad_dir/view.log" 2>&1 || exit 1
CHECK_DIR=$bad_dir READBACK_STEP=compare READBACK_CORNER=SS READBACK_VIEW=$bad_dir/view.tsv \
  READBACK_BLOCK=$bad_dir/block.tsv READBACK_OUTPUT=$bad_dir/compare.tsv \
  ${OPENROAD:-openroad} -no_init -exit scripts/view_readback.tcl > "$bad_dir/check.log" 2>&1
status=$?
grep -E '^(fault|CHECK)' "$bad_dir/check.log"
[ $status -ne 0 ] && grep -q '^fault SS: m_axis_q_tready hold reads' "$bad_dir/check.log" \
  && grep -q '^fault SS: m_axis_q_tvalid c2o_max reads' "$bad_dir/check.log"
