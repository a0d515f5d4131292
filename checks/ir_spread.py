#!/usr/bin/env python3
"""Static drop of the top's grid with each partition's current at its own supply pins."""
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

TOP = "brockville_ecc"
PARTITION = "ecc_channel"
NETS = ["VDD", "VSS"]
WORK = os.environ.get("IR_SPREAD_WORK", "build/checks/ir_spread")
TOP_SIGNOFF = os.environ.get("IR_TOP_SIGNOFF", f"build/signoff/{TOP}")
PARTITION_SIGNOFF = os.environ.get("IR_PARTITION_SIGNOFF", f"build/signoff/{PARTITION}")

# The kit's TT supply, at which sign-off takes the workload's power
SUPPLY_V = 0.7
# Sign-off's sheet resistance of M8 and M9, which the kit leaves out
MESH_OHM_SQ = 0.4
# The partition's own run must account for its whole power at its pins
SHARE_TOLERANCE = 0.01
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    return path


def final_odb():
    stage = os.environ.get(f"CHECK_STAGE_{TOP}") or os.environ.get("CHECK_STAGE")
    if stage:
        return f"build/{TOP}/{stage}.odb"
    with open(need(f"signoff/{TOP}.toml"), "rb") as handle:
        return tomllib.load(handle).get("files", {}).get("odb", f"build/{TOP}/8_final.odb")


def limits():
    with open(need(f"signoff/{TOP}.limits.toml"), "rb") as handle:
        config = tomllib.load(handle)
    if "ir_drop_pct" not in config.get("limits", {}):
        raise CheckError(f"signoff/{TOP}.limits.toml sets no ir_drop_pct")
    return config["limits"]["ir_drop_pct"], config.get("power", {}).get("macro_mw", {})


def bump_sources(net):
    with open(need(f"signoff/{TOP}.bumps.toml"), "rb") as handle:
        points = tomllib.load(handle).get("power", {}).get("sources", {}).get(net, [])
    if not points:
        raise CheckError(f"signoff/{TOP}.bumps.toml has no sources for {net}")
    for layer, _, _ in points:
        if layer != "M9":
            raise CheckError(f"a {net} source on {layer}, the check feeds M9 only")
    return [(x, y) for _, x, y in points]


def partition_shares(net, current_file):
    """Current through each M5 to M6 via of the partition's own run: its draw at each point of its supply pins."""
    shares = []
    with open(need(current_file), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7:
            raise CheckError(f"{current_file}: unexpected header {header}")
        for row in rows:
            if len(row) != 7:
                raise CheckError(f"{current_file}: unreadable line {row}")
            if row[0] == "M5" and row[3] == "M6":
                shares.append((float(row[4]), float(row[5]), float(row[6])))
    if not shares:
        raise CheckError(f"{current_file}: no M5 to M6 via")
    with open(need(f"{PARTITION_SIGNOFF}/report.json")) as handle:
        power_mw = json.load(handle)["figures"]["power_mw"]
    drawn = sum(amperes for _, _, amperes in shares)
    expected = power_mw / 1000 / SUPPLY_V
    if abs(drawn - expected) > SHARE_TOLERANCE * expected:
        raise CheckError(f"{net} shares of {len(shares)} vias add up to {1000 * drawn:.2f} mA, "
                         f"the partition's {power_mw:.2f} mW draw {1000 * expected:.2f} mA")
    return shares


def top_power(macro_mw, power_file):
    """Each instance of the top but the partitions, with the configured macro power added as sign-off adds it."""
    rows = []
    with open(need(power_file), newline="") as handle:
        table = csv.DictReader(handle, delimiter="\t")
        for row in table:
            if row["cell"] == PARTITION:
                continue
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000
            rows.append(f"{row['instance']}\t{watts!r}")
    if not rows:
        raise CheckError(f"{power_file}: no instance")
    return rows


def analyse(net, odb, shares, power_rows):
    work = f"{WORK}/{net}"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(f"{work}/shares.txt", "w") as handle:
        handle.writelines(f"{x} {y} {amperes!r}\n" for x, y, amperes in shares)
    with open(f"{work}/power.tsv", "w") as handle:
        handle.write("\n".join(power_rows) + "\n")
    rail = SUPPLY_V if net == "VDD" else 0.0
    with open(f"{work}/sources.csv", "w") as handle:
        handle.writelines(f"{x:.3f},{y:.3f},0.2,{rail}\n" for x, y in bump_sources(net))
    env = dict(os.environ, IR_NET=net, IR_WORK=work, IR_ODB=odb, IR_PARTITION=PARTITION,
               IR_SHARES=f"{work}/shares.txt", IR_POWER=f"{work}/power.tsv", IR_SOURCES=f"{work}/sources.csv",
               IR_SUPPLY=str(SUPPLY_V), IR_MESH_OHM_SQ=str(MESH_OHM_SQ))
    log = f"{work}/analysis.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/ir_spread.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{net}: analysis timed out after {TIMEOUT_S} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or f"IR SPREAD DONE {net}" not in text or "Worstcase IR drop" not in text:
        raise CheckError(f"{net}: analysis failed (exit {status}), see {log}")
    return worst_nodes(net, f"{work}/{net}.voltage.csv", len(shares))


def worst_nodes(net, voltage_file, shares):
    """Worst drop at the partitions' pins (per partition) and at the top's own cells."""
    rail = SUPPLY_V if net == "VDD" else 0.0
    worst = {}
    sinks = {}
    with open(need(voltage_file), newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            if len(row) != 6:
                raise CheckError(f"{voltage_file}: unreadable line {row}")
            instance, _, _, x, y, volts = row
            match = re.match(r"ir_sink/([^/]+)/", instance)
            if match:
                where = match.group(1)
                sinks[where] = sinks.get(where, 0) + 1
            elif re.fullmatch(r"u_channel\d", instance):
                continue
            else:
                where = "top cells"
            drop = abs(rail - float(volts)) * 1000
            if drop >= worst.get(where, (-1.0,))[0]:
                worst[where] = (drop, instance, float(x), float(y))
    if not sinks or any(count != shares for count in sinks.values()):
        raise CheckError(f"{voltage_file}: pins of {sinks}, expected {shares} on each partition")
    if "top cells" not in worst:
        raise CheckError(f"{voltage_file}: no cell of the top")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", choices=["shares", "missing"],
                        help="shares: one partition strap left out of its current file; missing: no top power file")
    arguments = parser.parse_args()

    global WORK
    current_file = f"{PARTITION_SIGNOFF}/ir/{{net}}.current.csv"
    power_file = f"{TOP_SIGNOFF}/power/instances.tsv"
    if arguments.plant:
        WORK = f"{WORK}_planted_{arguments.plant}"
        os.makedirs(WORK, exist_ok=True)
    if arguments.plant == "shares":
        source = current_file.format(net="VDD")
        planted = f"{WORK}/VDD.current.csv"
        with open(need(source)) as handle, open(planted, "w") as target:
            target.writelines(line for line in handle if ",M6," not in line or ",75.2840," not in line)
        current_file = f"{WORK}/{{net}}.current.csv"
        shutil.copy(need(source.replace("VDD.", "VSS.")), f"{WORK}/VSS.current.csv")
        print("plant: the partition's VDD strap at y = 75.284 um left out of its current file")
    elif arguments.plant == "missing":
        power_file = f"{WORK}/instances.tsv"
        print(f"plant: the top's power read from {power_file}, which does not exist")

    try:
        bar, macro_mw = limits()
        odb = need(final_odb())
        shares = {net: partition_shares(net, current_file.format(net=net)) for net in NETS}
        power_rows = top_power(macro_mw, power_file)
        with ThreadPoolExecutor(len(NETS)) as pool:
            results = dict(zip(NETS, pool.map(lambda net: analyse(net, odb, shares[net], power_rows), NETS)))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"IR SPREAD FAIL: {error}")
        return 1

    failed = False
    print(f"{odb}, power of {power_file}, shares of {current_file.format(net='NET')}, bar {bar}% of {SUPPLY_V} V")
    for net in NETS:
        for where, (drop, instance, x, y) in sorted(results[net].items()):
            share = 100 * drop / 1000 / SUPPLY_V
            status = "pass" if share <= bar else "FAIL"
            failed |= status == "FAIL"
            print(f"{status:4} {net} {where:10} {drop:6.2f} mV {share:5.2f}%  at ({x:.3f}, {y:.3f}) {instance}")
    print("IR SPREAD FAIL" if failed else "IR SPREAD PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
