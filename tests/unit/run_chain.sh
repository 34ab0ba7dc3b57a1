#!/bin/sh
# =============================================================================
# run_chain.sh : build and run the tile-chain harness
# =============================================================================
# Usage: tests/unit/run_chain.sh [seed]   (from the repository root)
set -e

seed=${1:-1}
root=$(pwd)
build=${BUILD_DIR:-$root/build/tile_chain}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_chain_tb -Mdir "$build/obj" -f tests/unit/tile_chain.f > "$build/build.log" 2>&1

# The bench cases in three runs of twelve, then twelve random merges. Budget
# assertions may fail while the merges still complete, so each run goes on past
# them and every failure is counted.
status=0
for run in 0 12 20 random; do
  if [ "$run" = random ]; then
    python3 tests/unit/make_chain_cases.py --seed "$seed" --output "$build/chain_cases.mem"
  else
    python3 tests/unit/make_chain_cases.py --cases tests/cases/cases.mem --first "$run" \
      --output "$build/chain_cases.mem"
  fi
  (cd "$build" && ./obj/Vtile_chain_tb +verilator+error+limit+100000 > "run_$run.log" 2>&1) || true
  failures=$(grep -c "Assertion failed" "$build/run_$run.log" || true)
  echo "run $run: $(grep -E "CHAIN" "$build/run_$run.log"), $(grep -E "merge period" "$build/run_$run.log"), $failures assertion failures"
  grep -q "CHAIN PASS" "$build/run_$run.log" || status=1
  [ "$failures" -eq 0 ] || status=1
done
exit $status
