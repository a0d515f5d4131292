# Shared setup of the project's own checks, sourced by each of them
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
checks_dir=build/checks
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
export OMP_NUM_THREADS=4

fail() {
  echo "$check: FAIL: $*" >&2
  exit 1
}

need() {
  for item in "$@"; do
    [ -e "$item" ] || fail "missing $item"
  done
}

# Stage read by the checks: CHECK_STAGE_LEVEL or CHECK_STAGE if set, else
# the final database that the level's sign-off configuration names. There is
# no fallback to an earlier stage, so a missing final database fails.
final_stage() {
  python3 - "$1" <<'END'
import os, sys, tomllib
config = f"signoff/{sys.argv[1]}.toml"
odb = f"build/{sys.argv[1]}/8_final.odb"
if os.path.exists(config):
    with open(config, "rb") as handle:
        odb = tomllib.load(handle).get("files", {}).get("odb", odb)
print(os.path.basename(odb).removesuffix(".odb"))
END
}

stage_of() {
  local own=CHECK_STAGE_$1
  if [ -n "${!own:-}" ]; then
    echo "${!own}"
  elif [ -n "${CHECK_STAGE:-}" ]; then
    echo "$CHECK_STAGE"
  else
    final_stage "$1"
  fi
}

# A level's netlist: the flow's own 8_final.v for the final stage, else one
# written from the database and rewritten when the database is newer
netlist_of() {
  local level=$1
  local stage
  stage=$(stage_of "$level")
  local odb=build/$level/$stage.odb
  if [ "$stage" = 8_final ]; then
    need "build/$level/8_final.v"
    [ ! "$odb" -nt "build/$level/8_final.v" ] || fail "build/$level/8_final.v is older than $odb"
    echo "build/$level/8_final.v"
    return
  fi
  local netlist=$checks_dir/netlists/$level.$stage.v
  need "$odb"
  mkdir -p "$checks_dir/netlists"
  if [ ! -s "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
    CHECK_ODB=$odb CHECK_NETLIST=$netlist.tmp \
      openroad -no_init -no_splash -exit checks/write_netlist.tcl > "$checks_dir/netlists/$level.$stage.log" 2>&1 \
      || fail "write_verilog failed on $odb, see $checks_dir/netlists/$level.$stage.log"
    mv "$netlist.tmp" "$netlist"
  fi
  echo "$netlist"
}

# Cell models: the kit's combinational RVT models, our sequential ones, and
# copies of both with the LVT and SLVT suffixes
cell_models() {
  local models=$checks_dir/models
  local vt
  local group
  need "$kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" checks/seq_cells.v
  if [ ! -f "$models/done" ] || [ checks/seq_cells.v -nt "$models/done" ]; then
    rm -rf "$models"
    mkdir -p "$models"
    for vt in R L SL; do
      for group in AO INVBUF OA SIMPLE; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_models/asap7sc7p5t_${group}_RVT_TT_201020.v" > "$models/${group}_$vt.v"
      done
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" checks/seq_cells.v > "$models/seq_$vt.v"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_models/empty.v" > "$models/empty_$vt.v"
    done
    touch "$models/done"
  fi
  ls "$models"/*.v
}

# Icarus build and run; the kit's models carry specify blocks that Icarus
# reports as unsupported, which has no effect on a zero-delay run
icarus() {
  local log=$1
  shift
  iverilog -g2012 "$@" > "$log" 2>&1 || { grep -v "sorry: ifnone" "$log" | tail -20; fail "iverilog failed, see $log"; }
}

simulate() {
  local limit=$1
  local log=$2
  shift 2
  local status=0
  timeout "$limit" vvp -n "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "simulation timed out after $limit s, see $log"
  return "$status"
}
