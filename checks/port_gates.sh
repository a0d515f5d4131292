#!/usr/bin/env bash
# Input ports against clock-gate enables, on both levels' synthesized netlists
# (--plant: a small netlist whose port drives an enable)
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"
check=port-gates
export FLOW_DIR=flow FLOW_HOME

run() {
  DESIGN=$1 NETLIST=$2 EXTRA_LIBS="$3" sta -no_init -no_splash -exit checks/port_gates.tcl
}

if [ "${1:-}" = --plant ]; then
  run port_gate_plant tests/cases/port_gate_plant.v ""
  exit
fi

need build/ecc_channel/1_synth.v build/brockville_ecc/1_synth.v build/ecc_channel/handoff/ecc_channel_SS.lib
status=0
run ecc_channel build/ecc_channel/1_synth.v "" || status=1
run brockville_ecc build/brockville_ecc/1_synth.v build/ecc_channel/handoff/ecc_channel_SS.lib || status=1
exit $status
