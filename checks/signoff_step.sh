#!/usr/bin/env bash
# One step of make signoff, with its log, run time, threads and outcome
set -uo pipefail
cd "$(dirname "$0")/.."

name=$1
threads=$2
shift 2
folder=build/signoff_run
mkdir -p "$folder"
log=$folder/$name.log

echo "signoff: $name: $*"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Only SIGNOFF PASS signs a level off, though OPEN and PARTIAL exit 0 too
if [ "$1" = signoff ]; then
  outcome=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
  outcome=${outcome:-no verdict, exit $status}
  # The verdict line goes on to name the design and count the checks
  case "$outcome" in
    "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
    *) status=1 ;;
  esac
elif [ "$status" -eq 0 ]; then
  outcome=passed
else
  outcome="failed, exit $status"
fi

printf '%s\t%s\t%s\t%s\n' "$name" "$seconds" "$threads" "$outcome" >> "$folder/steps.tsv"
echo "signoff: $name: $outcome after $seconds s"
exit "$status"
