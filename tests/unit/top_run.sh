#!/usr/bin/env bash
# =============================================================================
# top_run.sh : build and run the top unit test in Verilator
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top_rtl}
seed=${SEED:-1}
stall=${STALL:-30}

# TILES=real runs the tile RTL against the reference model's merge
cd "$root"
if [ "${TILES:-stub}" = real ]; then
  work=$build/real
  python3 tests/unit/top_vectors.py "$work/vectors" "$seed" --model
  sed "s#tests/unit/top_tile_stub.sv#$(ls rtl/qrd_tile*.sv | tr '\n' ' ')#" tests/unit/top_files.f | tr ' ' '\n' > "$work/files.f"
else
  work=$build/stub
  python3 tests/unit/top_vectors.py "$work/vectors" "$seed"
  cp tests/unit/top_files.f "$work/files.f"
fi

verilator --binary --timing ${ASSERT:---assert} -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_tb -Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1
"$work/obj/Vtop_tb" +vectors="$work/vectors" +stall="$stall" ${PLUSARGS:-} +verilator+seed+"$seed" | tee "$work/run.log"
grep -q "^TEST PASS" "$work/run.log"
