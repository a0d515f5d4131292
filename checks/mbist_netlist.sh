#!/usr/bin/env bash
# Memory BIST on the gate-level netlists with the project's macro models
check=mbist_netlist
source "$(dirname "$0")/common.sh"

plant=""
if [ "${1:-}" = "--plant" ]; then
  plant=$2
  shift 2
fi
levels=${*:-ecc_channel brockville_ecc}
[ "$plant" != log ] || levels=${*:-brockville_ecc}
work=$checks_dir/mbist${plant:+_$plant}
mkdir -p "$work"
mapfile -t models < <(cell_models)
partition=$(netlist_of ecc_channel)
top=""
[[ " $levels " != *" brockville_ecc "* ]] || top=$(netlist_of brockville_ecc)
macro_models=(macros/fakeregfile_128x64.v macros/fakeram_256x64.v)
need "${macro_models[@]}"

# Stuck-at-1 cells: row 37 bit 17 of completion macro 6 (bank 1, data bits
# 191:128), in u_channel2 at the top, or row 200 bit 40 of error-log macro 1
case "$plant" in
  "") ;;
  channel)
    sed -e 's/^module fakeregfile_128x64 /module fakeregfile_128x64_stuck /' \
        -e "s/\(memory\[waddr_in\] <= .*\);\$/\1 | (waddr_in == 7'd37 ? 64'd1 << 17 : 64'd0);/" \
        macros/fakeregfile_128x64.v > "$work/fakeregfile_128x64_stuck.v"
    grep -q "7'd37" "$work/fakeregfile_128x64_stuck.v" || fail "the stuck bit did not take in the register-file model"
    macro_models+=("$work/fakeregfile_128x64_stuck.v")
    python3 checks/plant.py cell "$partition" "$work/ecc_channel.v" "g_bank[1].u_bank.g_macro[2].u_macro" fakeregfile_128x64_stuck
    if [ -n "$top" ]; then
      python3 checks/plant.py module "$work/ecc_channel.v" "$work/ecc_channel_stuck.v" ecc_channel ecc_channel_stuck
      python3 checks/plant.py cell "$top" "$work/brockville_ecc.v" u_channel2 ecc_channel_stuck
    fi
    ;;
  log)
    sed -e 's/^module fakeram_256x64 /module fakeram_256x64_stuck /' \
        -e "s/\(mem\[addr_in\] <= wd_in\);/\1 | (addr_in == 8'd200 ? 64'd1 << 40 : 64'd0);/" \
        macros/fakeram_256x64.v > "$work/fakeram_256x64_stuck.v"
    grep -q "8'd200" "$work/fakeram_256x64_stuck.v" || fail "the stuck bit did not take in the RAM model"
    [ -n "$top" ] || fail "the log macros are at the top level"
    macro_models+=("$work/fakeram_256x64_stuck.v")
    python3 checks/plant.py cell "$top" "$work/brockville_ecc.v" u_log_memory.u_macro1 fakeram_256x64_stuck
    ;;
  *) fail "unknown plant $plant" ;;
esac

# Failing macros by name, from the bench's table
failing_macros() {
  local log=$1
  local names=()
  local value
  local bit
  value=$(awk '$1 == "mbist_fail" || $1 == "BIST_FAIL" { print $2 }' "$log")
  for ((bit = 0; bit < 32; bit++)); do
    if [ -n "$value" ] && (( (16#$value >> bit) & 1 )); then
      if [ "$level" = ecc_channel ]; then names+=("macro $bit"); else names+=("channel $((bit / 8)) macro $((bit % 8))"); fi
    fi
  done
  value=$(awk '$1 == "BIST_FAIL_LOG" { print $2 }' "$log")
  for ((bit = 0; bit < 2; bit++)); do
    if [ -n "$value" ] && (( (16#$value >> bit) & 1 )); then names+=("log macro $bit"); fi
  done
  if [ "${#names[@]}" -eq 0 ]; then
    echo "failing macros: none"
  else
    local joined
    joined=$(printf '%s, ' "${names[@]}")
    echo "failing macros: ${joined%, }"
  fi
}

status=0
for level in $levels; do
  mkdir -p "$work/$level"
  if [ "$level" = brockville_ecc ]; then
    netlists=("$top" "$partition")
    if [ "$plant" = channel ]; then netlists=("$work/brockville_ecc.v" "$partition" "$work/ecc_channel_stuck.v"); fi
    if [ "$plant" = log ]; then netlists=("$work/brockville_ecc.v" "$partition"); fi
    defines=(-DTOP_LEVEL)
  else
    netlists=("$partition")
    if [ "$plant" = channel ]; then netlists=("$work/ecc_channel.v"); fi
    defines=()
  fi

  icarus "$work/$level/build.log" "${defines[@]}" -s mbist_netlist_tb -o "$work/$level/sim.vvp" \
    tb/mbist_netlist_tb.sv "${netlists[@]}" "${models[@]}" "${macro_models[@]}"
  simulate 600 "$work/$level/sim.log" "$work/$level/sim.vvp" || true
  grep -v '\$finish' "$work/$level/sim.log" | tail -12
  failing_macros "$work/$level/sim.log" | sed "s/^/$level: /"
  if grep -q "^MBIST PASS" "$work/$level/sim.log"; then
    echo "$check: $level: PASS"
  else
    echo "$check: $level: FAIL, see $work/$level/sim.log"
    status=1
  fi
done
[ "$status" -eq 0 ] || fail "BIST failed or did not finish"
echo "$check: PASS"
