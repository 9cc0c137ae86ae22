#!/bin/bash
# Usage: scripts/xcheck.sh OUT_DIR NETLIST CELL_MODELS [+PLUSARG ...]
set -u -o pipefail

out=$1
netlist=$2
cells=$3
shift 3
mkdir -p "$out"
log=$out/xcheck.log
: > "$log"

fail() {
  echo "FAIL xcheck: $*" | tee -a "$log"
  exit 1
}

# INPUTS
# The netlist is copied before it is read, so that a flow run that writes a
# new one cannot change it under the compile.
for file in "$netlist" "$cells" model/fakeregfile_128x64.sv scripts/xcheck_tb.sv design.json; do
  [ -s "$file" ] || fail "no file $file"
done
cp "$netlist" "$out/netlist.v" || fail "cannot copy $netlist"
grep -q '^module toyon_tld(' "$out/netlist.v" || fail "$netlist holds no module toyon_tld"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json has no file list"
for file in $files; do
  [ -f "$file" ] || fail "no file $file"
  [ "$file" -ot "$netlist" ] || fail "$netlist is older than $file"
done
echo "NOTE simulating $netlist, $(grep -cE '^  [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$out/netlist.v") cells," \
  "with the models in $cells" | tee -a "$log"

# SIMULATION
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck_tb.sv "$out/netlist.v" "$cells" \
  model/fakeregfile_128x64.sv > "$out/compile.log" 2>&1 \
  || fail "Icarus did not compile the netlist (see $out/compile.log)"
timeout 600 vvp -n "$out/xcheck.vvp" "$@" > "$out/simulation.log" 2>&1
status=$?
cat "$out/simulation.log" >> "$log"
grep -E '^(INPUT|RELEASE|READ|UNKNOWN|INFO|PASS|FAIL)' "$out/simulation.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
[ "$(grep -c '^PASS xcheck:' "$out/simulation.log")" -eq 1 ] || exit 1
! grep -q '^FAIL' "$out/simulation.log" || exit 1
