#!/usr/bin/env bash
# The flat scripts on a bad copy of their inputs, each of which must fail
check=flat_plant
source "$(dirname "$0")/common.sh"

plant=$1
work=$checks_dir/flat_plant_$plant
rm -rf "$work"
mkdir -p "$work"
netlist=${FLAT_NETLIST_ecc_channel:-build/signoff/ecc_channel/layout/final.v}
spef=${FLAT_SPEF_ecc_channel:-build/signoff/ecc_channel/parasitics/CORNER.spef}

# The partition's final data in one session of the flat script, which runs
# in minutes; the top's plants need the top's final data as well
export FLAT_WORK=$work FLAT_DESIGN=ecc_channel FLAT_MODES=func FLAT_CORNERS=FF
case "$plant" in
  slack)
    # Setup uncertainty of a whole shift period in the shift mode
    need "$netlist"
    mkdir -p "$work/sdc"
    cp constraints/*.sdc "$work/sdc/"
    sed -i 's/^set_clock_uncertainty -setup .*/set_clock_uncertainty -setup 10000 [get_clocks clk]/' "$work/sdc/ecc_channel.scan_shift.sdc"
    grep -q "setup 10000" "$work/sdc/ecc_channel.scan_shift.sdc" || fail "the uncertainty did not take"
    export FLAT_SDC_DIR=$work/sdc FLAT_MODES=scan_shift FLAT_CORNERS=SS ;;
  unannotated)
    # The 500th net of the partition left out of its parasitics
    source_spef=${spef//CORNER/FF}
    need "$source_spef"
    awk '/^\*D_NET/ { count++ } count == 500 && /^\*D_NET/ { skip = 1; print "plant: net " $2 " left out" > "/dev/stderr" }
         !skip { print } skip && /^\*END/ { skip = 0 }' "$source_spef" > "$work/FF.spef"
    export FLAT_SPEF_ecc_channel=$work/CORNER.spef ;;
  missing)
    export FLAT_NETLIST_ecc_channel=$work/final.v ;;
  late_clock)
    # 1 ns on the clock buffers at the clock pin of u_channel2
    export TARGETS_WORK=$work PORT_SKEW_PLANT=u_channel2
    exec python3 checks/targets.py --only skew --corners SS ;;
  ideal_clock)
    export TARGETS_WORK=$work FLAT_CLOCKS=ideal
    exec python3 checks/targets.py --only skew --corners SS ;;
  *) fail "unknown plant $plant" ;;
esac

sta -no_init -no_splash -exit checks/flat_timing.tcl
