#!/usr/bin/env bash
# Four-state RTL run in Icarus: no control output is X or Z after reset
check=four_state
source "$(dirname "$0")/common.sh"

plant=""
if [ "${1:-}" = "--plant" ]; then
  plant=$2
  shift 2
fi
levels=${*:-ecc_channel brockville_ecc}
work=$checks_dir/four_state${plant:+_$plant}
mkdir -p "$work"
need design.json designs/ecc_channel.json

# The reset of one control register taken out of a copy of the RTL
replace=()
case "$plant" in
  "") ;;
  reset)
    grep -v "^      mbist_refused <= 1'b0;\$" rtl/partition/ecc_mbist.sv > "$work/ecc_mbist.sv" || true
    [ "$(wc -l < "$work/ecc_mbist.sv")" -eq $(($(wc -l < rtl/partition/ecc_mbist.sv) - 1)) ] \
      || fail "the reset of mbist_refused is not where the plant expects it"
    replace=(rtl/partition/ecc_mbist.sv "$work/ecc_mbist.sv")
    ;;
  *) fail "unknown plant $plant" ;;
esac

status=0
for level in $levels; do
  mkdir -p "$work/$level"
  config=$([ "$level" = brockville_ecc ] && echo design.json || echo designs/ecc_channel.json)
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$config")
  if [ "${#replace[@]}" -gt 0 ]; then
    files=("${files[@]/#${replace[0]}/${replace[1]}}")
  fi
  need "${files[@]}"
  defines=()
  [ "$level" = ecc_channel ] || defines=(-DTOP_LEVEL)

  # Icarus reports what it cannot compile as file:line; that fails the check
  if ! iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/$level/sim.vvp" tb/four_state_tb.sv "${files[@]}" \
      > "$work/$level/build.log" 2>&1; then
    grep -E "error|sorry" "$work/$level/build.log" | sort -u | head -20
    fail "$level: Icarus does not compile the RTL or the bench, see $work/$level/build.log"
  fi
  grep "sorry" "$work/$level/build.log" | sort | uniq -c | sed "s/^/$level: icarus: /" || true

  simulate 300 "$work/$level/sim.log" "$work/$level/sim.vvp" || true
  grep -v '\$finish' "$work/$level/sim.log"
  if grep -q "^FOUR STATE PASS" "$work/$level/sim.log"; then
    echo "$check: $level: PASS"
  else
    echo "$check: $level: FAIL, see $work/$level/sim.log"
    status=1
  fi
done
[ "$status" -eq 0 ] || fail "a control output is unknown after reset"
echo "$check: PASS"
