#!/usr/bin/env bash
# Adder lane unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

vectors=${1:-tests/cases/fp_add_vectors.hex}
build=build/fp_add
mkdir -p "$build"

# Check the model against its known cases
echo "fp_add: model self-check"
PYTHONDONTWRITEBYTECODE=1 python3 model/fp.py > "$build/model.log" || { cat "$build/model.log"; exit 1; }
echo "model: $(tail -n 1 "$build/model.log")"

# Build the testbench
echo "fp_add: building with Verilator"
verilator --binary --timing -Wno-fatal -j 0 \
  --top-module fp_add_tb \
  -Mdir "$build/obj" -o fp_add_tb \
  rtl/cre_fp_add.sv tests/fp_add/fp_add_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# Run the vectors, hiding the simulator's own $finish notice
echo "fp_add: running $vectors"
set +e
"$build/obj/fp_add_tb" +verilator+quiet "+vectors=$vectors" 2>&1 | tee "$build/sim.log" | grep -v '^- '
status=${PIPESTATUS[0]}
set -e

# Require the summary line as well as a clean exit
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/sim.log"; then
  echo "fp_add: FAILED"
  exit 1
fi
