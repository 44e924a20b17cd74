#!/bin/sh
set -u
work=$1
netlist_dir=$2
threads=${THREADS:-4}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

# DESIGN
design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$work/src/design.json" "$1"
}
top=$(design 'd["top"]')
files=$(design '" ".join(d["files"])')
macros=$(design '" ".join(d["macros"])')

# LIBRARIES
# The netlist mixes LVT and SLVT cells, and the RTL instantiates a few LVT ones.
mkdir -p "$work/in/lib"
for group in SEQ INVBUF SIMPLE AO OA; do
  for lib in "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib* "$lib_dir"/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*; do
    [ -e "$lib" ] && zcat -f "$lib" > "$work/in/lib/$(basename "$lib" .gz)"
  done
done
for macro in $macros; do
  cp "$lib_dir/$macro.lib" "$work/in/lib/"
done
libs=$(cd "$work" && ls in/lib/*.lib)

# REFERENCE AND NETLIST
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
(cd "$work/src" && ${SYNTH:-gatesyn} ref --top "$top" --ignore-assertions $(for lib in $libs; do echo "--lib ../$lib"; done) \
  --findings ../in/ref.findings -o ../in/ref.v $files) > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
cp "$netlist_dir/$top.v" "$work/in/net.v"
cp -r "$netlist_dir/hints" "$work/in/hints"
sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|g" \
  -e "s|@LIBS@|$(echo "$libs" | sed "s/.*/'&'/" | paste -sd, -)|" tools/mutant_eq.yaml > "$work/job.yaml"

# PROOF
real=$(realpath "$work")
(cd "$real" && ${EQ:-eqcheck} --config job.yaml > eqcheck.log 2>&1)
status=$?
grep -m1 'Verdict:' "$work/eqcheck.log" | sed 's/.*Verdict: //' | cut -c1-200
if [ $status -eq 1 ]; then
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); d = r["comparison"]["differences"]; print("first difference:", json.dumps(d[0])[:300] if d else "none listed")' "$work/report.json"
fi
case $status in
  0|1) exit $status ;;
  *) exit 2 ;;
esac
