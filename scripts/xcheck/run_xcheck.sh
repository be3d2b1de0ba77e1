#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${LEVEL:?set LEVEL}
out=${OUT:?set OUT}
timeout=${SIM_TIMEOUT:-1800}
mkdir -p "$out"
cd "$root"

fail() {
  echo "xcheck: FAIL $level: $*"
  exit 1
}

for tool in iverilog vvp openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Write the cell models and prove their registers first
echo "xcheck: cell models from $PLATFORM_DIR"
python3 scripts/xcheck/cell_models.py --kit "$PLATFORM_DIR" --out "$out/asap7_cells.v"
iverilog -g2012 -o "$out/cell_models.vvp" -s cell_models_tb tb/xcheck/cell_models_tb.sv "$out/asap7_cells.v"
vvp -n "$out/cell_models.vvp" | tee "$out/cell_models.log"
grep -q "^cell_models: PASS" "$out/cell_models.log" || fail "the cell models do not simulate registers correctly"

# Take the staging macro model without its bench probe. Icarus cannot parse
# a package function called as a statement, and the probe only serves the
# RTL bench's latency figure.
probe='^\(\s*\)cre_stage_probe_pkg::record_write();'
[ "$(grep -c "$probe" tb/models/fakeregfile_128x64.sv)" = 1 ] || fail "the staging model's probe call was not found once"
sed "s/$probe/\1;/" tb/models/fakeregfile_128x64.sv > "$out/fakeregfile_128x64.sv"

# Write the gate netlists, with any test edit on this level's netlist only
write_netlist() {
  local netlist_level=$1 source=$2 netlist=$3 edit=$4 lefs=$5
  [ -f "$source" ] || fail "no netlist source at $source"
  env LEVEL="$netlist_level" NETLIST_SOURCE="$source" NETLIST="$netlist" EDIT_TCL="$edit" \
    EXTRA_LEFS="$lefs" openroad -exit -no_init -threads 1 scripts/xcheck/write_netlist.tcl \
    > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; fail "writing the $netlist_level netlist failed"; }
  grep -E "^(netlist|cut):" "$netlist.log"
}

netlists=("$out/cre_slice.v")
if [ "$level" = cre_slice ]; then
  write_netlist cre_slice "${SLICE_SOURCE:?set SLICE_SOURCE}" "$out/cre_slice.v" "${EDIT_TCL:-}" ""
else
  write_netlist cre_slice "${SLICE_SOURCE:?set SLICE_SOURCE}" "$out/cre_slice.v" "" ""
  write_netlist cre_top "${TOP_SOURCE:?set TOP_SOURCE}" "$out/cre_top.v" "${EDIT_TCL:-}" "${SLICE_LEF:-}"
  netlists+=("$out/cre_top.v")
fi

# Compile and run
echo "xcheck: compiling $level"
start=$(date +%s)
iverilog -g2012 -o "$out/$level.vvp" -s "${level}_xcheck_tb" "$out/asap7_cells.v" tb/cre_stage_probe_pkg.sv \
  "$out/fakeregfile_128x64.sv" "${netlists[@]}" "tb/xcheck/${level}_xcheck_tb.sv" \
  || fail "compilation failed"
echo "xcheck: simulating $level, at most $timeout s"
status=0
timeout "$timeout" vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1 || status=$?
grep "^xcheck:" "$out/$level.log" || true
echo "xcheck: $level took $(( $(date +%s) - start )) s, log $out/$level.log"
[ "$status" = 124 ] && fail "the simulation timed out after $timeout s"
[ "$status" = 0 ] || fail "the simulator stopped with status $status"
grep -q "^xcheck: PASS $level\$" "$out/$level.log" || fail "see $out/$level.log"
