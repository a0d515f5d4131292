#!/usr/bin/env bash
# Dry run of the flat scripts on the databases that exist now, with
# parasitics estimated from placement; its figures are never sign-off results
check=flat_dry_run
source "$(dirname "$0")/common.sh"

design=${1:-ecc_channel}
work=$checks_dir/flat_dry
mkdir -p "$work"

levels=(ecc_channel)
[ "$design" = ecc_channel ] || levels=(ecc_channel brockville_ecc)
for level in "${levels[@]}"; do
  [ -f "build/$level/$(stage_of "$level").odb" ] || export "CHECK_STAGE_$level=5_place"
  stage=$(stage_of "$level")
  netlist=$(netlist_of "$level")
  spef=$work/$level.$stage.spef
  block_lib=()
  if [ "$level" = brockville_ecc ]; then
    need build/ecc_channel/handoff/ecc_channel_SS.lib
    block_lib=(CHECK_BLOCK_LIB=build/ecc_channel/handoff/ecc_channel_SS.lib)
  fi
  if [ ! -s "$spef" ] || [ "build/$level/$stage.odb" -nt "$spef" ]; then
    env "${block_lib[@]}" FLOW_DIR=flow CHECK_ODB=build/$level/$stage.odb CHECK_SPEF=$spef \
      openroad -no_init -no_splash -exit checks/estimate_spef.tcl > "$work/$level.spef.log" 2>&1 \
      || fail "estimate_parasitics failed, see $work/$level.spef.log"
  fi
  export "FLAT_NETLIST_$level=$netlist" "FLAT_SPEF_$level=$spef"
done

export FLAT_DRY_RUN=1 FLAT_DESIGN=$design FLAT_WORK=$work
status=0
sta -no_init -no_splash -exit checks/flat_timing.tcl || status=1
grep -h "^unannotated:" "$work"/*.log | sort | uniq -c || true

# The skew item with the trees as they are; ideal clocks must be refused
if [ "$design" = brockville_ecc ]; then
  FLAT_CLOCKS=ideal python3 checks/targets.py --only skew || true
  python3 checks/targets.py --only skew || true
fi
echo "$check: dry run only, on $(for level in "${levels[@]}"; do echo -n "$level $(stage_of "$level") "; done)with estimated parasitics"
exit "$status"
