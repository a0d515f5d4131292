#!/usr/bin/env bash
# Scan shift through every chain of the gate-level netlists
check=scan_shift
source "$(dirname "$0")/common.sh"

plant=""
if [ "${1:-}" = "--plant" ]; then
  plant=$2
  shift 2
fi
levels=${*:-ecc_channel brockville_ecc}
[ -z "$plant" ] || levels=${*:-ecc_channel}
work=$checks_dir/scan_shift${plant:+_$plant}
mkdir -p "$work"
mapfile -t models < <(cell_models)
partition=$(netlist_of ecc_channel)
partition_report=build/ecc_channel/reports/scan_chains.txt
need "$partition_report"

# A broken chain in a copy of the partition: the 400th flop of chain 3 with
# its scan enable tied low, or the 300th flop of chain 5 fed past its
# predecessor
flop_of() {
  awk -v chain="chain scan_in[$1] " -v position="$2" \
    'index($0, chain) == 1 { found = 1; next } found && /^chain/ { exit } found && ++count == position { gsub(/\\/, ""); print $1; exit }' \
    "$partition_report"
}
case "$plant" in
  "") ;;
  enable)
    python3 checks/plant.py pin "$partition" "$work/ecc_channel.v" "$(flop_of 3 400)" SE "1'b0"
    partition=$work/ecc_channel.v ;;
  skip)
    python3 checks/plant.py pin "$partition" "$work/ecc_channel.v" "$(flop_of 5 300)" SI "$(flop_of 5 299):SI"
    partition=$work/ecc_channel.v ;;
  *) fail "unknown plant $plant" ;;
esac

# The levels run side by side, one Icarus process each
top=""
[[ " $levels " != *" brockville_ecc "* ]] || top=$(netlist_of brockville_ecc)
pids=()
for level in $levels; do
  (
    mkdir -p "$work/$level"
    if [ "$level" = brockville_ecc ]; then
      netlists=("$top" "$partition")
      reports=(--report "ecc_channel=$partition_report" --report brockville_ecc=build/brockville_ecc/reports/scan_chains.txt)
      defines=(-DTOP_LEVEL)
      need build/brockville_ecc/reports/scan_chains.txt
    else
      netlists=("$partition")
      reports=(--report "ecc_channel=$partition_report")
      defines=()
    fi
    need "${netlists[@]}"

    python3 checks/scan_chains.py "$level" "${netlists[@]}" "${reports[@]}" --out "$work/$level/chains.hex" \
      > "$work/$level/chains.txt" || { cat "$work/$level/chains.txt"; fail "$level: chains differ from the netlist's or the report's"; }

    icarus "$work/$level/build.log" "${defines[@]}" -s scan_shift_tb -o "$work/$level/sim.vvp" \
      tb/scan_shift_tb.sv "${netlists[@]}" "${models[@]}" macros/fakeregfile_128x64.v macros/fakeram_256x64.v
    simulate 900 "$work/$level/sim.log" "$work/$level/sim.vvp" "+chains=$work/$level/chains.hex" || true
    grep -v '\$finish' "$work/$level/sim.log" | tail -50
    grep -q "^SCAN SHIFT PASS" "$work/$level/sim.log" || fail "$level: chains do not shift, see $work/$level/sim.log"
    echo "$check: $level: PASS"
  ) &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ "$status" -eq 0 ] || fail "one or more levels failed"
echo "$check: PASS"
