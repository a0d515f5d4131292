#!/usr/bin/env bash
# Builds and runs the ecc_channel smoke testbench for both buffer sizes.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/partition/smoke}
mkdir -p "$build"
cd "$root"

command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }

sources=(
  rtl/partition/gf256_pkg.sv
  rtl/partition/rs_syndrome.sv
  rtl/partition/rs_key_equation.sv
  rtl/partition/rs_chien_search.sv
  rtl/partition/rs_forney.sv
  rtl/partition/rs_correct_merge.sv
  rtl/partition/rs_decoder.sv
  rtl/partition/ecc_input_stage.sv
  rtl/partition/ecc_release.sv
  rtl/partition/completion_bank.sv
  rtl/partition/ecc_output_fifo.sv
  rtl/partition/ecc_log_select.sv
  rtl/partition/ecc_counts.sv
  rtl/partition/ecc_mbist.sv
  rtl/partition/ecc_channel.sv
  macros/fakeregfile_128x64.v
  tb/ecc_channel_smoke_tb.sv
)

total_passed=0
total_failed=0
status=0

for entries in 256 128; do
  echo "== ENTRIES=$entries"
  rm -rf "$build/entries$entries"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module ecc_channel_smoke_tb -GENTRIES=$entries \
      -Mdir "$build/entries$entries" -o smoke "${sources[@]}" > "$build/entries$entries.build.log" 2>&1; then
    tail -20 "$build/entries$entries.build.log"
    echo "build failed"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  log="$build/entries$entries/run.log"
  if timeout 300 "$build/entries$entries/smoke" > "$log" 2>&1; then
    run_status=0
  else
    run_status=1
  fi
  grep -v '^- ' "$log" || true
  counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$counts" ]; then
    echo "no result line"
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  passed=${counts%% passed*}
  failed=${counts#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$run_status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    status=1
  fi
done

echo "$total_passed passed, $total_failed failed"
exit $status
