#!/usr/bin/env python3
"""Targets that sign-off does not measure, from the final layout."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ["ecc_channel", "brockville_ecc"]
WORK = os.environ.get("TARGETS_WORK", "build/checks/targets")

# Bars
SLVT_SHARE_MAX = 28.0
# The plan sets the partition's outline so that utilization ends at 48%
# (Floorplan, Partition). We allow 3 points either way for the tree, hold and
# repair cells, whose area the outline estimate can only guess.
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
PARTITIONS = 4
# Sign-off's own rule for the registers on a level's port paths in ASAP7,
# 5% of the period or 30 ps, whichever is larger, which its reports give as
# 0.05 ns at 1 GHz
SKEW_MAX_PS = 50.0
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "scan_shift", "scan_capture"]
ITEMS = ["slvt", "utilization", "channels", "skew", "clock_slew"]


def final_odb(level):
    """The database the level's sign-off configuration names, or CHECK_STAGE's."""
    stage = os.environ.get(f"CHECK_STAGE_{level}") or os.environ.get("CHECK_STAGE")
    if stage:
        return f"build/{level}/{stage}.odb"
    odb = f"build/{level}/8_final.odb"
    config = f"signoff/{level}.toml"
    if os.path.exists(config):
        with open(config, "rb") as handle:
            odb = tomllib.load(handle).get("files", {}).get("odb", odb)
    return odb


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


def plant_sdc():
    """Copies of the SDCs in which the partition's functional mode limits clock-path slew to 20 ps."""
    folder = f"{WORK}/planted_sdc"
    os.makedirs(folder, exist_ok=True)
    for level in LEVELS:
        for mode in MODES:
            with open(f"constraints/{level}.{mode}.sdc") as handle:
                text = handle.read()
            if (level, mode) == ("ecc_channel", "func"):
                text += "\n# Planted\nset_max_transition -clock_path 20 [get_clocks clk]\n"
            with open(f"{folder}/{level}.{mode}.sdc", "w") as handle:
                handle.write(text)
    print("plant: ecc_channel.func.sdc limits clock-path slew to 20 ps")
    return folder


def plant(kind, odb):
    """A bad copy of a database: every third cell SLVT, the core 10% smaller each way, or the east partition moved east."""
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


def flat_session(script, log, settings):
    env = dict(os.environ, **settings)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=3600).returncode
    with open(log) as handle:
        text = handle.read()
    for line in re.findall(r"^plant: .*$", text, re.M):
        print(line)
    refused = re.search(r"^FLAT FAIL: (.*)$", text, re.M)
    if refused:
        raise RuntimeError(refused.group(1))
    return status, text


def skew(corners):
    os.makedirs(WORK, exist_ok=True)
    rows = []
    for corner in corners:
        log = f"{WORK}/port_skew.{corner}.log"
        status, text = flat_session("checks/port_skew.tcl", log, {"FLAT_CORNER": corner, "FLAT_DESIGN": "brockville_ecc"})
        registers = re.search(r"^SKEW REGISTERS \S+ (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
        if status != 0 or not registers:
            raise RuntimeError(f"sta failed, see {log}")
        count, mean, worst, spread, register = registers.groups()
        if int(count) == 0:
            raise RuntimeError(f"no register-to-register path crosses a partition boundary, see {log}")
        if float(spread) < 1.0:
            raise RuntimeError("every register has the same clock arrival: no clock tree")
        worst = float(worst)
        pairs = [match.groups() for match in re.finditer(r"^SKEW PATHS \S+ \S+ \S+ (\d+) (\S+) (.*)$", text, re.M)]
        pair = max(pairs, key=lambda item: abs(float(item[1])))
        rows.append(("port skew", f"flat {corner}",
                     f"{worst:+.1f} ps from the mean {float(mean):.1f} at {register}, {count} registers; "
                     f"worst pair {float(pair[1]):+.1f} ps ({pair[2]})",
                     f"|arrival - mean| <= {SKEW_MAX_PS:.0f} ps", abs(worst) <= SKEW_MAX_PS))
    return rows


def clock_path_limits(sdc_dir):
    """(level, mode, limit text) for each SDC that limits clock-path slew."""
    found = []
    for level in LEVELS:
        for mode in MODES:
            path = f"{sdc_dir}/{level}.{mode}.sdc"
            if not os.path.exists(path):
                raise RuntimeError(f"missing {path}")
            with open(path) as handle:
                for line in handle:
                    if re.match(r"\s*set_max_transition\s", line) and "-clock_path" in line:
                        found.append((level, mode))
                        break
    return found


def clock_slew(sdc_dir, corners):
    limited = clock_path_limits(sdc_dir)
    if not limited:
        return [("clock-path slew", "both levels", "no SDC sets set_max_transition -clock_path, so there is no limit to hold",
                 "N/A", None)]
    rows = []
    for level, mode in limited:
        for corner in corners:
            log = f"{WORK}/clock_slew.{level}.{mode}.{corner}.log"
            try:
                status, text = flat_session("checks/clock_slew.tcl", log, {
                    "FLAT_DESIGN": level, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC_DIR": sdc_dir})
                found = re.search(r"^CLOCK SLEW \S+ \S+ \S+ (\S+) (\S+) (\d+) (\S+)$", text, re.M)
                if status != 0 or not found:
                    raise RuntimeError(f"sta failed, see {log}")
                limit, worst, count, pin = found.groups()
                rows.append(("clock-path slew", f"{level} {mode} {corner}", f"{float(worst):.1f} ps at {pin}, {count} pins",
                             f"<= {float(limit):.1f} ps", float(worst) <= float(limit)))
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                rows.append(("clock-path slew", f"{level} {mode} {corner}", f"cannot measure: {error}", "", False))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", action="append", default=[], help="LEVEL=FILE, another database for one level")
    parser.add_argument("--only", nargs="+", default=ITEMS, choices=ITEMS, help="some of the items")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS, help="corners of the flat items")
    parser.add_argument("--plant", choices=["slvt", "utilization", "channel", "clock_slew"],
                        help="a bad copy of a database or an SDC, which must fail")
    args = parser.parse_args()
    odbs = {level: final_odb(level) for level in LEVELS}
    for item in args.odb:
        level, path = item.split("=", 1)
        odbs[level] = path
    levels = LEVELS
    sdc_dir = os.environ.get("FLAT_SDC_DIR", "constraints")
    if args.plant == "clock_slew":
        args.only = ["clock_slew"]
        sdc_dir = plant_sdc()
    elif args.plant:
        level = "brockville_ecc" if args.plant == "channel" else "ecc_channel"
        args.only = [{"channel": "channels"}.get(args.plant, args.plant)]
        odbs[level] = plant(args.plant, odbs[level])
        levels = [level]

    items = []
    if "slvt" in args.only:
        items += [("slvt share", level, slvt) for level in levels]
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
        for corner in args.corners:
            try:
                rows += skew([corner])
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                rows.append(("port skew", f"flat {corner}", f"cannot measure: {error}",
                             f"|arrival - mean| <= {SKEW_MAX_PS:.0f} ps", False))
    if "clock_slew" in args.only:
        try:
            rows += clock_slew(sdc_dir, args.corners)
        except RuntimeError as error:
            rows.append(("clock-path slew", "both levels", f"cannot measure: {error}", "", False))

    for name, where, text, bar, passed in rows:
        verdict = "N/A" if passed is None else "PASS" if passed else "FAIL"
        print(f"{verdict:<4}  {name:<16} {where:<30} {text}  [{bar}]")
    failed = [row for row in rows if row[4] is False]
    if failed:
        print(f"targets: FAIL: {len(failed)} of {len(rows)} items")
        sys.exit(1)
    print(f"targets: PASS: {len(rows)} items")


if __name__ == "__main__":
    main()
