#!/bin/sh
set -u

netlist=${1:-}
check_dir=${CHECK_DIR:-build/checks}/scan_shift
sim=${SIM4:-tools/sim4.sh}
openroad=${OPENROAD:-openroad}
mkdir -p "$check_dir"

fail() {
  echo "CHECK FAIL scan_shift: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist (usage: scripts/scan_shift.sh NETLIST.v, with CHECK_DEF and SCAN_CHAINS of the same layout)"
[ -f "${CELL_MODELS:-}" ] || fail "no cell models (CELL_MODELS=${CELL_MODELS:-})"
models=$(ls tb/sram/*.sv tb/cells/*.sv 2>/dev/null)
[ -n "$models" ] || fail "no SRAM or clock-gate models in tb/"

# CHAINS
rm -f "$check_dir/chains.txt"
CHECK_DIR=$check_dir "$openroad" -no_init -exit scripts/scan_trace.tcl > "$check_dir/trace.log" 2>&1
status=$?
grep -E '^(chain|CHECK)' "$check_dir/trace.log"
if [ $status -ne 0 ] || ! grep -q '^CHECK PASS' "$check_dir/trace.log"; then
  fail "the chains could not be traced ($check_dir/trace.log)"
fi

plusargs=""
while read -r index length invert; do
  plusargs="$plusargs +length$index=$length +invert$index=$invert"
done < "$check_dir/chains.txt"
[ -n "$plusargs" ] || fail "no chain in $check_dir/chains.txt"

# SHIFT
log=$check_dir/shift.log
printf '%s\n' "$netlist" "$CELL_MODELS" $models tests/scan_shift_tb.sv > "$check_dir/files.f"
"$sim" --top scan_shift_tb --netlist --seed 1 --log "$log" -- -f "$check_dir/files.f" $plusargs > /dev/null 2>&1
status=$?
grep -E '^chain [0-9]+:' "$log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -iE 'error' "$log" | head -20
  fail "a chain does not return its pattern ($log, exit $status)"
fi
echo "CHECK PASS scan_shift: every chain returns its pattern after its length"
