#!/bin/sh
set -u

kind=${1:-}
check_dir=${CHECK_DIR:-build/checks}/four_state
sim=${SIM4:-tools/sim4.sh}
mkdir -p "$check_dir"

fail() {
  echo "CHECK FAIL four_state: $*"
  exit 1
}

# SOURCES
models=$(ls tb/sram/*.sv tb/cells/*.sv 2>/dev/null)
[ -n "$models" ] || fail "no SRAM or clock-gate models in tb/"
case "$kind" in
  rtl)
    name=rtl
    [ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
    sources="$RTL_FILES $models"
    netlist_option=""
    ;;
  netlist)
    netlist=${2:-}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    [ -f "${CELL_MODELS:-}" ] || fail "no cell models (CELL_MODELS=${CELL_MODELS:-})"
    name=$(basename "$netlist" .v)
    sources="$netlist $CELL_MODELS $models"
    netlist_option=--netlist
    ;;
  *)
    fail "usage: four_state_sim.sh rtl | netlist NETLIST.v"
    ;;
esac
for file in $sources; do
  [ -f "$file" ] || fail "missing source $file"
done

# RUN
log=$check_dir/$name.log
printf '%s\n' $sources tests/four_state_tb.sv > "$check_dir/$name.f"
"$sim" --top four_state_tb $netlist_option --seed 1 --log "$log" -- -f "$check_dir/$name.f" > /dev/null 2>&1
status=$?
grep -E '^FIGURE' "$log"

if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$log"; then
  grep -E '^unknown:' "$log"
  grep -iE 'error|FOUR-STATE' "$log" | head -10
  fail "$name: control outputs unknown or the run did not end ($log, exit $status)"
fi
echo "CHECK PASS four_state: $name, no control output unknown after reset"
