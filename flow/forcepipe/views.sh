#!/usr/bin/env bash
# Hand-off views of the routed top: LEF abstract and Liberty at SS, TT and FF
# Usage: views.sh DATABASE TILE_VIEWS_DIR OUTPUT_DIR   (TOP_NAME and TILE_MASTER name the level and the tile)
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath "$1")
tile_views=$(realpath "$2")
output=$(realpath -m "$3")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$output"
cd "$project"

# Three sessions a corner: the database session extracts, writes the netlist and takes the inputs'
# slews, the model session times the top flat with its tiles and writes the views, and the
# boundary session corrects their input arcs for the chip's lumped view of each input net
top=${TOP_NAME:-forcepipe}
for corner in ${VIEW_CORNERS:-slow typical fast}; do
  settings=(VIEW_CORNER=$corner VIEW_TOP=$top VIEW_TILE_MASTER=${TILE_MASTER:-tile} VIEW_DB=$database VIEW_DIR=$output VIEW_TILE_VIEWS=$tile_views
    VIEW_SDC=$project/flow/constraints/forcepipe.sdc VIEW_SCAN_SDC=$project/flow/constraints/forcepipe_scan.sdc
    VIEW_DRIVE_BY_SLACK=${VIEW_DRIVE_BY_SLACK:-0} PLATFORM_DIR=$flow_home/platforms/asap7)
  for step in database model boundary; do
    if [[ $step == database ]]; then
      command=(openroad -exit -no_init -no_splash -threads "${NUM_CORES:-4}" flow/forcepipe/views.tcl)
    else
      command=(sta -exit -no_init -no_splash -threads "${NUM_CORES:-4}" flow/forcepipe/views_$step.tcl)
    fi
    log=$output/views_${corner}_$step.log
    env "${settings[@]}" "${command[@]}" > "$log" 2>&1 || { tail -20 "$log" >&2; exit 1; }
    # sta goes on to the exit after an error in the script
    if grep -q "^Error" "$log"; then
      grep "^Error" "$log" >&2
      exit 1
    fi
    grep -h "^Top view" "$log"
  done
done
echo "views: $top.lef and ${top}_{slow,typical,fast}_{late,early}.lib of $database in $output"
