#!/usr/bin/env python3
"""Print the RTL files that synthesis reads for one level."""
import glob
import json
import os
import sys

level = sys.argv[1]
config = {"ecc_channel": "designs/ecc_channel.json", "brockville_ecc": "design.json"}[level]

if os.path.exists(config):
    with open(config) as handle:
        files = json.load(handle)["files"]
else:
    # Before the design file exists: packages first, then every module
    folders = {"ecc_channel": ["rtl/partition"],
               "brockville_ecc": ["rtl/common", "rtl/partition", "rtl/top"]}[level]
    found = sorted(path for folder in folders for path in glob.glob(f"{folder}/*.sv"))
    files = sorted(found, key=lambda path: not path.endswith("_pkg.sv"))

# Macros are black boxes from their Liberty views
print(" ".join(path for path in files if not path.startswith("macros/")))
