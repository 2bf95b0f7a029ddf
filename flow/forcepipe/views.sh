#!/usr/bin/env bash
# Hand-off views of the routed top: LEF abstract and Liberty at SS, TT and FF
# Usage: views.sh DATABASE TILE_VIEWS_DIR OUTPUT_DIR
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath "$1")
tile_views=$(realpath "$2")
output=$(realpath -m "$3")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$output"
cd "$project"

# Two sessions a corner: the first extracts and takes the inputs' slews, the second writes the view
for corner in slow typical fast; do
  for step in slews model; do
    VIEW_CORNER=$corner VIEW_STEP=$step VIEW_DB=$database VIEW_DIR=$output VIEW_TILE_VIEWS=$tile_views \
      VIEW_SDC=$project/flow/constraints/forcepipe.sdc VIEW_SCAN_SDC=$project/flow/constraints/forcepipe_scan.sdc \
      PLATFORM_DIR=$flow_home/platforms/asap7 \
      openroad -exit -no_init -no_splash -threads "${NUM_CORES:-4}" flow/forcepipe/views.tcl \
      > "$output/views_${corner}_$step.log" 2>&1 || { tail -20 "$output/views_${corner}_$step.log" >&2; exit 1; }
    grep -h "^Top view" "$output/views_${corner}_$step.log"
  done
done
echo "views: forcepipe.lef and forcepipe_{slow,typical,fast}.lib of $database in $output"
