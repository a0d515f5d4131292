#!/usr/bin/env python3
"""Run times of one make signoff, from the flow's stage times and the steps' own."""
import glob
import os
import re
import sys
import time

RUN = "build/signoff_run"
LEVELS = ["ecc_channel", "brockville_ecc"]


def read_rows(path, fields):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.count("\t") == fields - 1]


def main():
    start = os.path.getmtime(f"{RUN}/start")
    lines = ["Stages of the flow, from build/LEVEL/logs/STAGE.time", ""]
    lines.append(f"{'level':<16} {'stage':<18} {'seconds':>8} {'threads':>8}")
    total = 0
    unread = []
    for level in LEVELS:
        found = 0
        for path in sorted(glob.glob(f"build/{level}/logs/*.time"), key=os.path.getmtime):
            if os.path.getmtime(path) < start:
                continue
            with open(path) as handle:
                text = handle.read().strip()
            match = re.match(r"(\S+) (\d+) s, (\d+) threads$", text)
            if not match:
                lines.append(f"{level:<16} {os.path.basename(path):<18} unread: {text}")
                unread.append(path)
                continue
            stage, seconds, threads = match.groups()
            lines.append(f"{level:<16} {stage:<18} {int(seconds):>8} {int(threads):>8}")
            total += int(seconds)
            found += 1
        if not found:
            lines.append(f"{level:<16} no stage ran in this run")
    lines.append(f"{'stages in all':<35} {total:>8}")

    lines += ["", "Steps of make signoff", ""]
    lines.append(f"{'step':<28} {'seconds':>8} {'threads':>8}  outcome")
    steps = read_rows(f"{RUN}/steps.tsv", 4)
    for name, seconds, threads, outcome in steps:
        lines.append(f"{name:<28} {int(seconds):>8} {threads:>8}  {outcome}")
    for name, seconds, status in read_rows("build/checks/own_checks.tsv", 3):
        lines.append(f"{'  ' + name:<28} {int(seconds):>8} {4:>8}  {status}")
    summed = sum(int(row[1]) for row in steps)
    lines.append(f"{'steps in all, summed':<28} {summed:>8}")
    # The partition's sign-off runs beside the top's back end
    lines.append(f"{'wall clock':<28} {int(time.time() - start):>8}")

    print("\n".join(lines))
    if unread:
        sys.exit(f"signoff_times: unread stage times in {', '.join(unread)}")


if __name__ == "__main__":
    main()
