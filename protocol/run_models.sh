#!/bin/sh
# Model checks of the credit protocol and the release pipeline (rumur).
#
# Usage: protocol/run_models.sh [--keep-traces]
#
# The two models must pass. Each broken variant must then fail with its own
# message, so that every check is seen to bite. A variant is the model with one
# constant changed, written to build/protocol/. With --keep-traces the variant
# traces are copied to protocol/counterexamples/.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/protocol
traces=$root/protocol/counterexamples
threads=2
limit=300
keep=0
status=0

if [ "${1:-}" = "--keep-traces" ]; then
    keep=1
fi

for tool in rumur cc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL: $tool not found (Debian package rumur provides rumur)"
        exit 1
    fi
done

mkdir -p "$work"
rm -f "$work/variants.failed"

# verify NAME MODEL DEADLOCK MAXERRORS THREADS [CONSTANT=VALUE]
# Leaves the verifier output in $work/NAME.out and its exit code in $code.
verify() {
    name=$1
    original=$root/protocol/$2.m
    deadlock=$3
    errors=$4
    jobs=$5
    override=${6:-}
    source=$work/$name.m

    cp "$original" "$source" || return 2
    if [ -n "$override" ]; then
        constant=${override%%=*}
        value=${override#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "FAIL: $name: constant $constant not found in $2.m"
            return 2
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    fi

    rumur --quiet --colour off --threads "$jobs" --deadlock-detection "$deadlock" \
        --max-errors "$errors" --output "$work/$name.c" "$source" || return 2
    cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" || return 2
    timeout $limit "$work/$name" > "$work/$name.out" 2>&1
    code=$?
    return 0
}

explored() {
    grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$work/$1.out" | sed 's/^[[:space:]]*//'
}

# Models
for model in credit_protocol release_pipeline; do
    if ! verify $model $model stuck 1 $threads; then
        echo "FAIL: $model: could not build the verifier"
        status=1
        continue
    fi
    if [ $code -eq 124 ]; then
        echo "FAIL: $model: no result within $limit s"
        status=1
    elif [ $code -ne 0 ] || ! grep -q "No error found" "$work/$model.out"; then
        echo "FAIL: $model: counterexample or error, see $work/$model.out"
        grep -E "failed|violated|deadlock|error" "$work/$model.out" | head -5
        status=1
    else
        echo "PASS: $model: $(explored $model)"
    fi
done

# Broken variants: name, model, deadlock mode, errors to report, override, message
variants="
old_duplicate_rule|credit_protocol|stuck|2|OLD_DUPLICATE_RULE=true|duplicate written to an entry the partition no longer holds
bist_resets_head|credit_protocol|stuck|1|BIST_RESETS_HEAD=true|invariant \"head is the oldest outstanding tag\" failed
bist_skips_drain|credit_protocol|stuck|1|BIST_SKIPS_DRAIN=true|invariant \"ready low while the banks belong to BIST\" failed
refusal_keeps_ready_low|credit_protocol|stuck|1|REFUSAL_KEEPS_READY_LOW=true|deadlock
refusal_keeps_ready_low_liveness|credit_protocol|off|1|REFUSAL_KEEPS_READY_LOW=true|liveness property \"every issued tag is released and traffic resumes\" violated
one_credit_per_release|credit_protocol|stuck|1|ONE_CREDIT_PER_RELEASE=true|invariant \"credits are conserved\" failed
late_duplicate|credit_protocol|stuck|1|LATE_DUPLICATES=true|invariant \"scoreboard matches ownership\" failed
fifo_two_places|release_pipeline|stuck|1|FIFO_PLACES=2|release stalled by a full FIFO
steady_after_two_cycles|release_pipeline|stuck|1|STEADY_CYCLES=2|release stalled by a full FIFO
read_stage_not_counted|release_pipeline|stuck|1|COUNT_READ_STAGE=false|output FIFO overflow
pop_on_same_cycle|release_pipeline|stuck|1|POP_REGISTERED=false|pair lost or taken twice between the partition and the slice
ready_ignores_flight|release_pipeline|stuck|1|READY_COUNTS_FLIGHT=false|egress slice overflow
slice_one_skid_entry|release_pipeline|stuck|1|SKID_PLACES=1|slice ready low with the fabric ready
write_registered_twice|release_pipeline|stuck|1|WRITE_REGISTERED_TWICE=true|read returns data from another lap
no_lane_swap|release_pipeline|stuck|1|NO_LANE_SWAP=true|granule lost or out of order at the fabric
fabric_stalls_forever|release_pipeline|stuck|1|FABRIC_STALLS_FOREVER=true|liveness property \"pipeline drains\" violated
"

# One thread keeps the search breadth first, so each trace is a shortest one.
printf '%s\n' "$variants" | while IFS='|' read -r name model deadlock errors override message; do
    [ -n "$name" ] || continue
    if ! verify $name $model "$deadlock" "$errors" 1 "$override"; then
        echo "FAIL: variant $name: could not build the verifier"
        echo 1 > "$work/variants.failed"
        continue
    fi
    if [ $code -eq 124 ]; then
        echo "FAIL: variant $name: no result within $limit s"
        echo 1 > "$work/variants.failed"
    elif [ $code -eq 0 ] || ! grep -qF "$message" "$work/$name.out"; then
        echo "FAIL: variant $name ($override) did not fail with: $message"
        echo 1 > "$work/variants.failed"
    else
        echo "PASS: variant $name fails as expected: $message"
        if [ $keep -eq 1 ]; then
            mkdir -p "$traces"
            {
                echo "Generated by protocol/run_models.sh --keep-traces: $model.m with $override, rumur --threads 1 --deadlock-detection $deadlock --max-errors $errors."
                echo
                sed -n '/^Progress Report:/,$p' "$work/$name.out" \
                    | grep -v -E "states explored in|constraints (remaining|proved)" \
                    | sed "s|$work/|build/protocol/|g"
            } > "$traces/$name.txt"
        fi
    fi
done

if [ -f "$work/variants.failed" ]; then
    rm -f "$work/variants.failed"
    status=1
fi

if [ $status -ne 0 ]; then
    echo "model checks FAILED"
else
    echo "model checks passed"
fi
exit $status
