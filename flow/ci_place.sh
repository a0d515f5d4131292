#!/bin/bash
# CI: the partition through placement with its checks, and the early sign-off
# runs of both levels. Stops at the first failure.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
start=$(date +%s)
elapsed() { echo "$(( $(date +%s) - start )) s"; }

make THREADS="$threads" ecc_channel-place early-views brockville_ecc-synth
echo "ci_place: partition placed after $(elapsed)"

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supplies, in every mode
make THREADS="$threads" ecc_channel-ci-checks

# Floorplan and scan targets
make THREADS="$threads" ecc_channel-check

signoff run signoff/ecc_channel.toml --early build/ecc_channel/5_place.odb
signoff run signoff/brockville_ecc.toml --early build/brockville_ecc/1_synth.v -D partition_views=build/ecc_channel/views

echo "ci_place: passed in $(elapsed) on $threads threads"
