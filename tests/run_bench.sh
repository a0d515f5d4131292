#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every test of the plan.
# Usage: tests/run_bench.sh [test ...]   (from anywhere; runs from the project root)
set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=ordering"
  "+test=errors"
  "+test=protocol"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=reset_both"
  "+test=axi_regs"
  "+test=axi_arbiter"
  "+test=counters"
  "+test=log"
  "+test=bist"
  "+test=backpressure"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
fi

# Design sources as design.json lists them, so that this script and sign-off
# build the same thing
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "no design sources found in design.json"
  exit 1
fi

# The bench's main process becomes one C++ function of about 17 MB, and no
# output split can cut a coroutine. Unoptimized it builds in about a minute
# and the 13 runs take some 25 s; at Verilator's default -Os it took half an
# hour to build.
if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module brockville_ecc_tb -Mdir "$build/obj" \
       tb/rs36_reference_pkg.sv tb/brockville_ecc_tb.sv "${rtl[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/Vbrockville_ecc_tb" $run +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)

  # Verilator adds its own report after $finish, on lines that begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-20s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || true)"
done

printf 'simulation time %.1f s\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
