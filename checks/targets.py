#!/usr/bin/env python3
"""Targets that sign-off does not measure, from the final layout."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ["ecc_channel", "brockville_ecc"]
WORK = "build/checks/targets"

# Bars
SLVT_SHARE_MAX = 28.0
# doc/plan.rst, Floorplan: the outline is set so that utilization ends at 48%.
# We allow 3 points either way for the tree, hold and repair cells, whose
# area the outline estimate can only guess.
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
PARTITIONS = 4
# The tighter of the two figures of sign-off's own rule for registers on
# port paths in ASAP7 (5% of the period or 30 ps)
SKEW_MAX_PS = 30.0


def final_odb(level):
    """The database the level's sign-off configuration names, else 8_final."""
    odb = f"build/{level}/8_final.odb"
    config = f"signoff/{level}.toml"
    if os.path.exists(config):
        with open(config, "rb") as handle:
            odb = tomllib.load(handle).get("files", {}).get("odb", odb)
    stage = os.environ.get("CHECK_STAGE")
    if stage:
        return f"build/{level}/{stage}.odb"
    return odb if os.path.exists(odb) else f"build/{level}/5_place.odb"


def layout_figures(level, odb):
    if not os.path.exists(odb):
        raise RuntimeError(f"missing {odb}")
    os.makedirs(WORK, exist_ok=True)
    log = f"{WORK}/{level}.figures.log"
    env = dict(os.environ, CHECK_ODB=odb)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "checks/layout_figures.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=600).returncode
    figures = {}
    blocks = []
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("FIGURE "):
                figures[fields[1]] = float(fields[2])
            elif line.startswith("BLOCK "):
                blocks.append((fields[1], fields[2], *map(float, fields[3:7])))
    if status != 0 or "core_area_um2" not in figures:
        raise RuntimeError(f"openroad failed on {odb}, see {log}")
    return figures, blocks


def plant(kind, odb):
    """A bad copy of a database: every third cell SLVT, or the east partition moved east."""
    os.makedirs(WORK, exist_ok=True)
    planted = f"{WORK}/planted_{kind}.odb"
    env = dict(os.environ, PLANT=kind, CHECK_ODB=odb, CHECK_PLANTED=planted)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "checks/plant_layout.tcl"],
                            capture_output=True, text=True, env=env, timeout=600)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith("plant:")))
    if result.returncode != 0:
        sys.exit(f"targets: the plant failed: {result.stdout[-2000:]}")
    return planted


def slvt(level, figures, blocks):
    cells = sum(figures[f"cells_{vt}"] for vt in ("R", "L", "SL", "other"))
    if cells == 0:
        raise RuntimeError("no standard cells")
    share = 100.0 * figures["cells_SL"] / cells
    return f"{share:.2f}% of {cells:.0f} cells", f"<= {SLVT_SHARE_MAX}%", share <= SLVT_SHARE_MAX


def utilization(level, figures, blocks):
    used = figures["cell_area_um2"] + figures["tap_area_um2"] + figures["macro_area_um2"]
    value = 100.0 * used / figures["core_area_um2"]
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    return (f"{value:.2f}% ({used:.0f} of {figures['core_area_um2']:.0f} um2)",
            f"{low:.0f} to {high:.0f}%", low <= value <= high)


def channels(level, figures, blocks):
    partitions = sorted((block for block in blocks if block[1] == "ecc_channel"), key=lambda block: block[2])
    if len(partitions) != PARTITIONS:
        raise RuntimeError(f"{len(partitions)} partitions placed, expected {PARTITIONS}")
    widths = []
    for west, east in zip(partitions, partitions[1:]):
        if min(west[5], east[5]) <= max(west[3], east[3]):
            raise RuntimeError(f"{west[0]} and {east[0]} are not side by side")
        widths.append(east[2] - west[4])
    text = ", ".join(f"{width:.3f}" for width in widths) + " um"
    return text, f"0 to {CHANNEL_MAX_UM} um", all(0.0 <= width <= CHANNEL_MAX_UM for width in widths)


def skew(corners):
    rows = []
    for corner in corners:
        log = f"{WORK}/port_skew.{corner}.log"
        env = dict(os.environ, FLAT_CORNER=corner)
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "checks/port_skew.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=1200).returncode
        with open(log) as handle:
            text = handle.read()
        refused = re.search(r"^FLAT FAIL: (.*)$", text, re.M)
        if refused:
            raise RuntimeError(refused.group(1))
        spread = re.search(r"^SKEW SPREAD \S+ (\S+)", text, re.M)
        if status != 0 or not spread:
            raise RuntimeError(f"sta failed, see {log}")
        if float(spread.group(1)) < 1.0:
            raise RuntimeError("every register has the same clock arrival: no clock tree")
        for match in re.finditer(r"^SKEW RESULT (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (.*)$", text, re.M):
            corner_name, instance, direction, count, worst, mean, pair = match.groups()
            worst = float(worst)
            rows.append((f"skew {instance} {direction}", corner_name,
                         f"worst {worst:+.1f} ps over {count} paths, mean {float(mean):+.1f} ({pair})",
                         f"|skew| <= {SKEW_MAX_PS:.0f} ps", int(count) > 0 and abs(worst) <= SKEW_MAX_PS))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", action="append", default=[], help="LEVEL=FILE, another database for one level")
    parser.add_argument("--only", nargs="+", default=["slvt", "utilization", "channels", "skew"], help="some of the items")
    parser.add_argument("--plant", choices=["slvt", "channel"], help="a bad copy of the database, which must fail")
    args = parser.parse_args()
    odbs = {level: final_odb(level) for level in LEVELS}
    for item in args.odb:
        level, path = item.split("=", 1)
        odbs[level] = path
    if args.plant:
        level = "ecc_channel" if args.plant == "slvt" else "brockville_ecc"
        args.only = ["slvt"] if args.plant == "slvt" else ["channels"]
        odbs[level] = plant(args.plant, odbs[level])

    items = []
    if "slvt" in args.only:
        items += [("slvt share", level, slvt) for level in LEVELS]
    if "utilization" in args.only:
        items.append(("utilization", "ecc_channel", utilization))
    if "channels" in args.only:
        items.append(("channels", "brockville_ecc", channels))

    rows = []
    figures = {}
    for name, level, measure in items:
        try:
            if level not in figures:
                figures[level] = layout_figures(level, odbs[level])
            text, bar, passed = measure(level, *figures[level])
            rows.append((name, f"{level} {os.path.basename(odbs[level])}", text, bar, passed))
        except (RuntimeError, KeyError, subprocess.TimeoutExpired) as error:
            rows.append((name, level, f"cannot measure: {error}", "", False))
    if "skew" in args.only:
        try:
            rows += skew(["SS", "FF"])
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            rows.append(("port skew", "flat", f"cannot measure: {error}", f"|skew| <= {SKEW_MAX_PS:.0f} ps", False))

    for name, where, text, bar, passed in rows:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {where:<30} {text}  [{bar}]")
    failed = [row for row in rows if not row[4]]
    if failed:
        print(f"targets: FAIL: {len(failed)} of {len(rows)} items")
        sys.exit(1)
    print(f"targets: PASS: {len(rows)} items")


if __name__ == "__main__":
    main()
