#!/usr/bin/env bash
# Tile views: LEF abstract and Liberty at SS, TT and FF, for the top and for the hand-off
# Usage: views.sh DATABASE OUTPUT_DIR
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath "$1")
output=$(realpath -m "$2")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$output"
cd "$project"

# Databases from detailed routing on are extracted, earlier ones estimated
routed=0
case $(basename "$database") in
  5_2_*|5_3_*|5_route*|6_*) routed=1 ;;
esac

# Two sessions a corner: the flow step writes the views that the top's flow reads, extracts and takes
# the inputs' slews, and the hand-off step writes the late and early views with those slews
master=${TILE_MASTER:-tile}
for corner in slow typical fast; do
  for step in flow handoff; do
    VIEW_MASTER=$master VIEW_CORNER=$corner VIEW_STEP=$step VIEW_DB=$database VIEW_DIR=$output VIEW_ROUTED=$routed \
      VIEW_SDC=$project/flow/constraints/tile.sdc PLATFORM_DIR=$flow_home/platforms/asap7 \
      openroad -exit -no_init -no_splash -threads "${NUM_CORES:-4}" flow/tile/views.tcl \
      > "$output/views_${corner}_$step.log" 2>&1 || { tail -20 "$output/views_${corner}_$step.log" >&2; exit 1; }
    grep -h "^Tile view" "$output/views_${corner}_$step.log"
  done
done
echo "views: $master.lef, ${master}_{slow,typical,fast}{,_late,_early}.lib, ${master}_{slow,typical,fast}.clock, $master.v and $master.spef of $database in $output"
