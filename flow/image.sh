#!/bin/bash
# Placement and density pictures of one stage: build/LEVEL/images/STAGE_*.png
set -euo pipefail
stage=$1
STAGE=$stage openroad -no_init -no_splash -exit "$FLOW_DIR/image.tcl"
klayout -b -r "$FLOW_DIR/image.py" -rd dump="$OUT_DIR/images/$stage.txt" -rd output="$OUT_DIR/images/$stage"
ls "$OUT_DIR/images/${stage}_placement.png" "$OUT_DIR/images/${stage}_density.png"
