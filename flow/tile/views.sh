#!/usr/bin/env bash
# Tile views for the top: LEF abstract and Liberty at SS, TT and FF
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

for corner in slow typical fast; do
  VIEW_CORNER=$corner VIEW_DB=$database VIEW_DIR=$output VIEW_ROUTED=$routed \
    VIEW_SDC=$project/flow/constraints/tile.sdc PLATFORM_DIR=$flow_home/platforms/asap7 \
    openroad -exit -no_init -no_splash -threads "${NUM_CORES:-4}" flow/tile/views.tcl \
    > "$output/views_$corner.log" 2>&1 || { tail -20 "$output/views_$corner.log" >&2; exit 1; }
  grep -h "^Tile view" "$output/views_$corner.log"
done
echo "views: tile.lef, tile_{slow,typical,fast}.lib and tile_{slow,typical,fast}.clock of $database in $output"
