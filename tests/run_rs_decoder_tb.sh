#!/bin/bash
# Build and run the rs_decoder unit testbench with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/decoder/tb}
rtl=${RTL_DIR:-$root/rtl/partition}
seed=${SEED:-1}
mkdir -p "$build"

# A low unroll limit and light C++ optimization keep the build near 10 s.
# Fully unrolled, the bench's reference loops expand to megabytes of C++.
sources=(
  "$rtl/gf256_pkg.sv"
  "$rtl/rs_syndrome.sv"
  "$rtl/rs_key_equation.sv"
  "$rtl/rs_chien_search.sv"
  "$rtl/rs_forney.sv"
  "$rtl/rs_correct_merge.sv"
  "$rtl/rs_decoder.sv"
  "$root/tb/rs_decoder_tb.sv"
)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --unroll-count 4 \
       --output-split 5000 --output-split-cfuncs 500 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
       --top-module rs_decoder_tb -Mdir "$build/obj" -o rs_decoder_tb \
       "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$build/run.log
status=0
timeout 120 "$build/obj/rs_decoder_tb" +seed="$seed" +vectors="$root/tests/cases/decoder_vectors.hex" \
  > "$log" 2>&1 || status=$?
grep -E "^FAIL" "$log" | head -n 20 || true
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" || true)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  echo "no result from the testbench (exit $status), see $log"
  exit 1
fi
echo "$result"
if [ "$status" -ne 0 ] || [[ "$result" != *" 0 failed" ]]; then
  exit 1
fi
