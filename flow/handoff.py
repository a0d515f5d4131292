#!/usr/bin/env python3
"""Hand-off views of both levels from the last make signoff run (make handoff)."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ["ecc_channel", "brockville_ecc"]
PARTITION = "ecc_channel"
MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
MAKE_SIGNOFF_STEPS = ["ecc_channel-views", "brockville_ecc-eco", "signoff-ecc_channel", "signoff-brockville_ecc"]
# Each level's final layout is the ECO stage's, which its last pass writes
FINAL = "9_eco"
FINAL_LOG = "9_4_eco_finish.time"

BUILD = Path(os.environ.get("HANDOFF_BUILD", "build"))
OUT = BUILD / "handoff"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def in_build(path):
    """A path as sign-off records it (build/...) in the build folder read here."""
    return BUILD / Path(path).relative_to("build")


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, check=True).stdout


# An earlier hand-off is removed as well, so that no stale view stays behind
def refuse(errors):
    for error in errors:
        print(f"handoff: refused: {error}")
    if OUT.is_symlink():
        OUT.unlink()
    elif OUT.exists():
        shutil.rmtree(OUT)
    sys.exit(f"handoff: refused; {OUT} is not written")


def read_steps(path, errors):
    steps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            errors.append(f"{path}:{number}: unread line: {line}")
            continue
        steps[fields[0]] = {"seconds": fields[1], "threads": fields[2], "outcome": fields[3]}
    return steps


# Provenance

def check(arguments):
    errors = []
    run_folder = BUILD / "signoff_run"
    if not (run_folder / "start").exists() or not (run_folder / "steps.tsv").exists():
        refuse([f"no record of a make signoff run ({run_folder}/start and steps.tsv)"])
    start = (run_folder / "start").stat().st_mtime
    steps = read_steps(run_folder / "steps.tsv", errors)
    for step in MAKE_SIGNOFF_STEPS:
        if step not in steps:
            errors.append(f"make signoff's record has no step {step}")
        elif not step.startswith("signoff-") and steps[step]["outcome"] != "passed":
            errors.append(f"make signoff's step {step} ended '{steps[step]['outcome']}'")

    commit_name = os.environ.get("HANDOFF_COMMIT") or "HEAD"
    try:
        commit = git("rev-parse", "--verify", f"{commit_name}^{{commit}}").decode().strip()
    except subprocess.CalledProcessError:
        refuse([f"no commit {commit_name}"])
    if commit_name == "HEAD":
        if git("status", "--porcelain", "--untracked-files=no").strip():
            errors.append("the checkout has uncommitted changes, so no commit describes it")
        committed = int(git("show", "-s", "--format=%ct", commit).decode())
        if committed > start:
            errors.append(f"HEAD was committed at {stamp(committed)}, after make signoff started at {stamp(start)}")

    reports = {}
    for level in LEVELS:
        path = BUILD / "signoff" / level / "report.json"
        if not path.exists():
            errors.append(f"no sign-off report {path}")
            continue
        report = json.loads(path.read_text())
        reports[level] = report
        if path.stat().st_mtime < start:
            errors.append(f"{path} is older than the make signoff run that started at {stamp(start)}")
        # The step keeps sign-off's whole verdict line, which names the design after the verdict
        outcome = steps.get(f"signoff-{level}", {}).get("outcome")
        verdict = " ".join(outcome.split()[:2]) if outcome is not None else None
        if verdict is not None and verdict != f"SIGNOFF {report['verdict']}":
            errors.append(f"make signoff's step signoff-{level} says '{verdict}', its report says {report['verdict']}")

        # Every file the run judged must be the one handed off: build files by
        # content, committed files as they stand at the commit
        for name, digest in report["inputs"].items():
            if name.startswith("build/"):
                file = in_build(name)
                if not file.exists():
                    errors.append(f"{file}, which the sign-off run of {level} read, is gone")
                elif sha256(file) != digest:
                    errors.append(f"{file} differs from what the sign-off run of {level} read")
            else:
                try:
                    text = git("show", f"{commit}:{name}")
                except subprocess.CalledProcessError:
                    errors.append(f"{name}, which the sign-off run of {level} read, is not in commit {commit[:7]}")
                    continue
                if hashlib.sha256(text).hexdigest() != digest:
                    errors.append(f"{name} at commit {commit[:7]} differs from what the sign-off run of {level} read")

        # Sign-off's netlist and parasitics are written from its copy of the
        # database, which must be the one it judged
        database = f"build/{level}/{FINAL}.odb"
        export = BUILD / "signoff" / level / "layout" / "final.odb"
        if database not in report["inputs"]:
            errors.append(f"the sign-off run of {level} did not read {database}")
        elif not export.exists() or sha256(export) != report["inputs"][database]:
            errors.append(f"{export} is not the database that the sign-off run of {level} judged")
        for file in [Path("layout/final.v")] + [Path(f"parasitics/{corner}.spef") for corner in CORNERS] + \
                [Path(f"ir/{rail}.{kind}") for rail in RAILS for kind in ("voltage.csv", "log")]:
            if not (BUILD / "signoff" / level / file).exists():
                errors.append(f"sign-off's {BUILD / 'signoff' / level / file} is missing")

    # One partition at both levels: the top judged the partition's GDS and views
    # that the partition's own run judged or wrote
    if len(reports) == len(LEVELS):
        top_inputs = reports["brockville_ecc"]["inputs"]
        partition_inputs = reports[PARTITION]["inputs"]
        shared = f"build/{PARTITION}/{FINAL}.gds"
        if top_inputs.get(shared) != partition_inputs.get(shared):
            errors.append(f"the top's sign-off run read another {shared} than the partition's run")
        for view in [f"{PARTITION}.lef"] + [f"{PARTITION}_{corner}.lib" for corner in CORNERS]:
            if f"build/{PARTITION}/handoff/{view}" not in top_inputs:
                errors.append(f"the top's sign-off run did not read build/{PARTITION}/handoff/{view}")

    # Each database and view was built in this make signoff run
    built = {}
    logs = {level: f"{level}/logs/{FINAL_LOG}" for level in LEVELS}
    logs.update({f"{PARTITION}.lef": f"{PARTITION}/logs/9_views_lef.time"})
    logs.update({f"{PARTITION}_{corner}.lib": f"{PARTITION}/logs/9_views_{corner}.time" for corner in CORNERS})
    for item, log in logs.items():
        file = BUILD / log
        if not file.exists():
            errors.append(f"{file} is missing, so no run is known to have made {item}")
        elif file.stat().st_mtime < start:
            errors.append(f"{item} was made at {stamp(file.stat().st_mtime)}, before make signoff started at "
                          f"{stamp(start)} (run make signoff without SIGNOFF_KEEP)")
        else:
            built[item] = {"log": str(Path("build") / log), "at": stamp(file.stat().st_mtime)}
    for corner in CORNERS:
        latency = BUILD / PARTITION / "handoff" / f"{PARTITION}_{corner}.latency"
        if not latency.exists() or latency.stat().st_mtime < start:
            errors.append(f"{latency} is missing or older than the make signoff run")

    if errors:
        refuse(errors)

    record = {
        "commit": commit,
        "commit_named": commit_name,
        "run": os.environ.get("RUN") or f"make signoff of {stamp(start)}",
        "make_signoff_started": stamp(start),
        "steps": steps,
        "levels": {},
    }
    for level, report in reports.items():
        figures = report["figures"]
        record["levels"][level] = {
            "signoff_report": str(Path("build/signoff") / level / "report.json"),
            "report_sha256": sha256(BUILD / "signoff" / level / "report.json"),
            "signoff_version": report["version"],
            "verdict": report["verdict"],
            "release": report["release"],
            "not_run": report["not_run"],
            "setup_slack_ns": figures.get("setup_slack_ns"),
            "hold_slack_ns": figures.get("hold_slack_ns"),
            "ir_drop_pct": figures.get("ir_drop_pct"),
            "database": {"file": f"build/{level}/{FINAL}.odb", "sha256": report["inputs"][f"build/{level}/{FINAL}.odb"],
                         "built": built[level]},
            "gds": {"file": f"build/{level}/{FINAL}.gds", "sha256": report["inputs"][f"build/{level}/{FINAL}.gds"]},
        }
    record["levels"][PARTITION]["views_built"] = {item: built[item] for item in built if item not in LEVELS}
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    (OUT / "record.json").write_text(json.dumps(record, indent=2) + "\n")
    verdicts = ", ".join(f"{level} {report['verdict']}" for level, report in reports.items())
    print(f"handoff: run '{record['run']}' at commit {commit[:7]}: {verdicts}")
    if any(report["verdict"] != "PASS" for report in reports.values()):
        print("handoff: note: not signed off; the manifest carries each level's verdict")


# Copies

def hand_off_files(record):
    """(name in build/handoff, source, level, what it is)"""
    files = [
        ("brockville_ecc.gds", f"build/brockville_ecc/{FINAL}.gds", "brockville_ecc", "layout, the partitions' layout merged"),
        (f"{PARTITION}.gds", f"build/{PARTITION}/{FINAL}.gds", PARTITION, "layout"),
        (f"{PARTITION}.lef", f"build/{PARTITION}/handoff/{PARTITION}.lef", PARTITION, "abstract"),
    ]
    for corner in CORNERS:
        files.append((f"{PARTITION}_{corner}.lib", f"build/{PARTITION}/handoff/{PARTITION}_{corner}.lib", PARTITION,
                      f"timing model at {corner}"))
        files.append((f"{PARTITION}_{corner}.latency", f"build/{PARTITION}/handoff/{PARTITION}_{corner}.latency",
                      PARTITION, f"mean register clock latency behind the clock pin at {corner} (ps)"))
    for level in LEVELS:
        files.append((f"{level}.v", f"build/signoff/{level}/layout/final.v", level, "final netlist"))
        for corner in CORNERS:
            files.append((f"{level}_{corner}.spef", f"build/signoff/{level}/parasitics/{corner}.spef", level,
                          f"parasitics at {corner}, sign-off's extraction"))
        for mode in MODES:
            files.append((f"{level}.{mode}.sdc", f"git:{record['commit']}:constraints/{level}.{mode}.sdc", level,
                          f"constraints, mode {mode}"))
    files.append(("brockville_ecc.bumps.toml", f"git:{record['commit']}:signoff/brockville_ecc.bumps.toml",
                  "brockville_ecc", "sign-off's supply feed points"))
    return files


def collect(arguments):
    record = json.loads((OUT / "record.json").read_text())
    recorded = {}
    for level, entry in record["levels"].items():
        recorded[entry["gds"]["file"]] = entry["gds"]["sha256"]
    top_inputs = json.loads((BUILD / "signoff" / "brockville_ecc" / "report.json").read_text())["inputs"]
    recorded.update({name: digest for name, digest in top_inputs.items() if name.startswith(f"build/{PARTITION}/handoff/")})

    listing = []
    for name, source, level, kind in hand_off_files(record):
        target = OUT / name
        if source.startswith("git:"):
            _, commit, path = source.split(":", 2)
            target.write_bytes(git("show", f"{commit}:{path}"))
        else:
            shutil.copyfile(in_build(source), target)
            if source in recorded and sha256(target) != recorded[source]:
                sys.exit(f"handoff: {source} changed after the check")
        listing.append({"file": name, "source": source, "level": level, "kind": kind})
    (OUT / "files.json").write_text(json.dumps(listing, indent=2) + "\n")
    print(f"handoff: {len(listing)} files copied")


# Merged layout

def gds(arguments):
    import klayout.db as db

    top = db.Layout()
    top.read(str(OUT / "brockville_ecc.gds"))
    partition = db.Layout()
    partition.read(str(OUT / f"{PARTITION}.gds"))
    errors = []
    merged = top.cell(PARTITION)
    own = partition.cell(PARTITION)
    if merged is None or own is None:
        sys.exit(f"handoff: GDS: no cell {PARTITION} in {'the top' if merged is None else 'the partition'}")
    instances = sum(1 for top_cell in top.top_cells() for inst in top_cell.each_inst() if inst.cell.name == PARTITION)
    if instances != 4:
        errors.append(f"the top places {instances} instances of {PARTITION}, not 4")

    # Cell by cell, the merged partition has the partition's own shapes and
    # instances. A standard cell that both streams carried arrives twice in
    # the top, so the leaf cells compare as sets of shapes.
    def content(layout, cell, unique):
        layers = {}
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.size():
                info = layout.get_info(index).to_s()
                layers[info] = len({shape.to_s() for shape in shapes.each()}) if unique else shapes.size()
        return layers, cell.child_instances(), cell.bbox().to_s()

    doubled = 0
    names = {partition.cell(index).name for index in own.called_cells()}
    merged_names = {top.cell(index).name for index in merged.called_cells()}
    if names != merged_names:
        errors.append(f"the merged {PARTITION} calls other cells: {sorted(names ^ merged_names)[:5]}")
    if content(top, merged, False) != content(partition, own, False):
        errors.append(f"the merged {PARTITION} cell differs from the partition's GDS")
    for name in sorted(names & merged_names):
        ours, theirs = top.cell(name), partition.cell(name)
        if content(top, ours, True) != content(partition, theirs, True):
            errors.append(f"cell {name} differs between the top's GDS and the partition's")
        elif content(top, ours, False) != content(partition, theirs, False):
            doubled += 1
    if errors:
        for error in errors:
            print(f"handoff: GDS: {error}")
        sys.exit("handoff: GDS check failed")
    note = (f"the top's GDS holds {instances} instances of {PARTITION} equal, cell by cell, to the partition's GDS "
            f"({len(names)} cells below it)")
    if doubled:
        note += f"; {doubled} standard cells carry each shape twice in the top's GDS, from both streams"
    (OUT / "gds_check.txt").write_text(note + "\n")
    print(f"handoff: GDS: {note}")


# Views against the grid

def lef_shapes(path):
    """SIZE, PIN rectangles by pin and layer, and OBS rectangles by layer."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 4) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pins.setdefault((pin, layer), []).append(rect)
    return size, pins, obstructions


def views(arguments):
    errors = []
    grid = json.loads((OUT / f"{PARTITION}_grid.json").read_text())
    size, pins, obstructions = lef_shapes(OUT / f"{PARTITION}.lef")
    die = grid["die"]
    if size != (die[2] - die[0], die[3] - die[1]):
        errors.append(f"LEF size {size} differs from the die {die}")

    # Supply pins exactly as the database's straps lie
    for entry in grid["pins"]:
        ours = sorted(tuple(round(value, 4) for value in rect) for rect in entry["rects"])
        theirs = sorted(pins.get((entry["pin"], entry["layer"]), []))
        if ours != theirs:
            errors.append(f"LEF pin {entry['pin']} on {entry['layer']}: {len(theirs)} rectangles, the database has {len(ours)}"
                          f" (first difference {sorted(set(ours) ^ set(theirs))[:1]})")
    supply = {entry["pin"] for entry in grid["pins"]}
    for pin, layer in pins:
        if pin in grid["supply_nets"] and pin not in supply:
            errors.append(f"LEF has supply pin {pin}, the database none")
    if not supply:
        errors.append("the partition's database has no supply pin")

    # Bands open on M6, every lower layer closed
    for low, high in grid["reserved_m6_bands"]["y"]:
        for rect in obstructions.get("M6", []) + [rect for (pin, layer), rects in pins.items() if layer == "M6" for rect in rects]:
            if rect[1] < high - 0.001 and rect[3] > low + 0.001:
                errors.append(f"LEF has M6 at {rect}, inside the band from {low} to {high}")
    for layer in ["M1", "M2", "M3", "M4", "M5"]:
        if (0.0, 0.0, die[2], die[3]) not in [tuple(rect) for rect in obstructions.get(layer, [])]:
            errors.append(f"LEF does not close {layer} over the whole partition")

    for corner in CORNERS:
        text = (OUT / f"{PARTITION}_{corner}.lib").read_text()
        if not re.search(rf"^\s*library\s*\(\s*{PARTITION}_{corner}\s*\)", text, re.M) or \
                not re.search(rf"^\s*cell\s*\(\s*\"?{PARTITION}\"?\s*\)", text, re.M):
            errors.append(f"{PARTITION}_{corner}.lib is not the library {PARTITION}_{corner} of cell {PARTITION}")
        latency = (OUT / f"{PARTITION}_{corner}.latency").read_text().strip()
        if not re.fullmatch(r"\d+(\.\d+)?", latency):
            errors.append(f"{PARTITION}_{corner}.latency holds '{latency}', not a latency in ps")
    for level in LEVELS:
        if not re.search(rf"^module\s+{level}\s*\(", (OUT / f"{level}.v").read_text(), re.M):
            errors.append(f"{level}.v has no module {level}")
        for corner in CORNERS:
            with open(OUT / f"{level}_{corner}.spef") as stream:
                head = stream.read(4096)
            if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
                errors.append(f"{level}_{corner}.spef is not the parasitics of {level}")
        for mode in MODES:
            if "create_clock" not in (OUT / f"{level}.{mode}.sdc").read_text():
                errors.append(f"{level}.{mode}.sdc creates no clock")
    if errors:
        for error in errors:
            print(f"handoff: views: {error}")
        sys.exit("handoff: views check failed")
    print(f"handoff: views: LEF size, supply pins {', '.join(sorted(supply))} and the M6 bands agree with the database; "
          f"Liberty, netlists, SPEF and SDC read")


# Manifest

GENERATED = {
    "{level}_grid.json": ("flow/grid_description.tcl", "build/{level}/" + FINAL + ".odb"),
    "{level}_ir_{rail}.png": ("flow/ir_map.py", "build/signoff/{level}/ir/{rail}.voltage.csv"),
}


def manifest(arguments):
    record = json.loads((OUT / "record.json").read_text())
    listing = {entry["file"]: entry for entry in json.loads((OUT / "files.json").read_text())}
    for level in LEVELS:
        for pattern, (generator, source) in GENERATED.items():
            for rail in RAILS if "{rail}" in pattern else [None]:
                name = pattern.format(level=level, rail=rail)
                listing[name] = {"file": name, "source": source.format(level=level, rail=rail), "level": level,
                                 "kind": f"generated by {generator}"}
    for name in ["record.json", "files.json", "gds_check.txt"]:
        listing[name] = {"file": name, "source": "flow/handoff.py", "level": "both", "kind": "hand-off record"}

    present = {path.name for path in OUT.iterdir() if path.name not in ("manifest.json", "SHA256SUMS")}
    missing = sorted(set(listing) - present)
    unknown = sorted(present - set(listing))
    if missing or unknown:
        sys.exit(f"handoff: manifest: missing {missing}, not listed {unknown}")

    entries = []
    for name in sorted(listing):
        entry = dict(listing[name])
        entry["sha256"] = sha256(OUT / name)
        entry["bytes"] = (OUT / name).stat().st_size
        entry["commit"] = record["commit"]
        entry["run"] = record["run"]
        if entry["level"] in record["levels"]:
            level = record["levels"][entry["level"]]
            entry["signoff"] = f"{level['signoff_report']} ({level['verdict']})"
        entries.append(entry)
    document = {
        "design": "brockville_ecc with four ecc_channel partitions",
        "commit": record["commit"],
        "run": record["run"],
        "make_signoff_started": record["make_signoff_started"],
        "verdicts": {level: entry["verdict"] for level, entry in record["levels"].items()},
        "files": entries,
    }
    (OUT / "manifest.json").write_text(json.dumps(document, indent=2) + "\n")
    (OUT / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in entries))
    print(f"handoff: manifest of {len(entries)} files, run '{record['run']}', commit {record['commit'][:7]}, "
          f"verdicts {document['verdicts']}")


# Bad inputs: a copy of the build made of links, with one item spoiled

PLANTS = ["record", "partition_gds", "top_views", "stale", "export", "verdict", "commit", "lef_band", "lef_pin",
          "gds_merge", "feed_point"]


def unfold(root, relative):
    """Turn the linked folders on the way to root/relative into real ones."""
    path = root
    for part in Path(relative).parts[:-1]:
        path = path / part
        if path.is_symlink():
            target = path.resolve()
            path.unlink()
            path.mkdir()
            for child in target.iterdir():
                (path / child.name).symlink_to(child)
    return root / relative


def spoil(root, relative):
    """A real copy of root/relative in place of its link."""
    file = unfold(root, relative)
    source = file.resolve()
    file.unlink()
    shutil.copyfile(source, file)
    return file


def plant(arguments):
    name = arguments.plant
    root = BUILD / "handoff_plants" / name
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True)
    for folder in ["signoff_run", "signoff", PARTITION, "brockville_ecc", "handoff"]:
        if name != "record" or folder != "signoff_run":
            (root / folder).symlink_to((BUILD / folder).resolve())

    if name == "partition_gds":
        with open(spoil(root, f"{PARTITION}/{FINAL}.gds"), "ab") as stream:
            stream.write(b"\0")
    elif name == "top_views":
        with open(spoil(root, f"{PARTITION}/handoff/{PARTITION}_TT.lib"), "a") as stream:
            stream.write("\n")
    elif name == "stale":
        log = spoil(root, f"{PARTITION}/logs/{FINAL_LOG}")
        before = (BUILD / "signoff_run" / "start").stat().st_mtime - 86400
        os.utime(log, (before, before))
    elif name == "export":
        export = unfold(root, "signoff/brockville_ecc/layout/final.odb")
        export.unlink()
        export.symlink_to((BUILD / PARTITION / f"{FINAL}.odb").resolve())
    elif name == "verdict":
        steps = spoil(root, "signoff_run/steps.tsv")
        lines = []
        for line in steps.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "signoff-brockville_ecc":
                words = fields[3].split(" ")
                words[1] = "OPEN" if words[1] == "PASS" else "PASS"
                fields[3] = " ".join(words)
            lines.append("\t".join(fields))
        steps.write_text("\n".join(lines) + "\n")
    elif name in ("lef_band", "lef_pin"):
        lef = spoil(root, f"handoff/{PARTITION}.lef")
        text = lef.read_text()
        if name == "lef_band":
            text = re.sub(r"(\n\s*OBS\s*\n)", r"\1    LAYER M6 ;\n     RECT  0 60 10 61 ;\n", text, count=1)
        else:
            text = re.sub(r"(PIN VDD.*?RECT\s+)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.054:g}",
                          text, count=1, flags=re.S)
        lef.write_text(text)
    elif name == "gds_merge":
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(BUILD / "handoff" / "brockville_ecc.gds"))
        cell = layout.cell(PARTITION)
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.size():
                shapes.erase(next(iter(shapes.each())))
                break
        target = unfold(root, "handoff/brockville_ecc.gds")
        target.unlink()
        layout.write(str(target))
    elif name == "feed_point":
        bumps = spoil(root, "handoff/brockville_ecc.bumps.toml")
        text = re.sub(r'(\["M9", )([-0-9.]+)', lambda match: f"{match.group(1)}{float(match.group(2)) + 3.0:.3f}",
                      bumps.read_text(), count=1)
        bumps.write_text(text)
    print(root)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["check", "collect", "gds", "views", "manifest", "plant"])
    parser.add_argument("plant", nargs="?", choices=PLANTS)
    arguments = parser.parse_args()
    if (arguments.step == "plant") != (arguments.plant is not None):
        parser.error("a plant is named with the step plant, and only there")
    globals()[arguments.step](arguments)


if __name__ == "__main__":
    main()
