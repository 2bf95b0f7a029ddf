#!/usr/bin/env bash
# Tile views for the top (LEF, slow, typical and fast Liberty, and the mean clock arrival at each corner)
# Usage: tile_abstract.sh [OUTPUT_DIR]   (TILE_MASTER, TILE_WORK, TILE_VARIANT and TILE_STAGE name the tile's flow)
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"
export TILE_MASTER=${TILE_MASTER:-tile}
master=$TILE_MASTER
output=${1:-build/forcepipe/tile_views}
tile_work=${TILE_WORK:-build/$master}
variant=${TILE_VARIANT:-base}
tile_results=$tile_work/results/asap7/$master/$variant

# The tile's own flow writes its routed views into its views folder (make tile-views); once all
# fifteen are there they are taken as they are
delivered=${TILE_DELIVERED:-$tile_work/views}
views=($master.lef ${master}_slow.lib ${master}_typical.lib ${master}_fast.lib
  ${master}_slow.clock ${master}_typical.clock ${master}_fast.clock
  ${master}_slow_late.lib ${master}_slow_early.lib ${master}_typical_late.lib ${master}_typical_early.lib
  ${master}_fast_late.lib ${master}_fast_early.lib $master.v $master.spef)
complete=1
for view in "${views[@]}"; do
  [[ -f $delivered/$view ]] || complete=0
done
if [[ -z ${TILE_STAGE:-} && $complete == 1 ]]; then
  mkdir -p "$output"
  for view in "${views[@]}"; do
    cp "$delivered/$view" "$output"/
  done
  echo "tile_abstract: views of the tile's own flow from $delivered in $output"
  exit 0
fi

# The newest database from global placement on, the later stage if two are as new. TILE_STAGE
# names one instead, such as 4_cts for a view with a built clock tree.
stem=${TILE_STAGE:-}
for candidate in 6_final 5_route 5_1_grt 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
  [[ -n ${TILE_STAGE:-} ]] && break
  if [[ -f $tile_results/$candidate.odb && ( -z $stem || $tile_results/$candidate.odb -nt $tile_results/$stem.odb ) ]]; then
    stem=$candidate
  fi
done
if [[ -z $stem || ! -f $tile_results/$stem.odb ]]; then
  echo "tile_abstract: no placed tile database ${stem:-} in $tile_results" >&2
  exit 1
fi

# Views of an earlier stage come from the same script as the tile's routed views, one corner a
# session and with the clock port undriven
mkdir -p "$output"
flow/tile/views.sh "$tile_results/$stem.odb" "$output"

# Only a routed database has an extraction
for view in "${views[@]}"; do
  if [[ ! -s $output/$view && $view != *.spef ]]; then
    echo "tile_abstract: no $output/$view" >&2
    exit 1
  fi
done
echo "tile_abstract: views of $tile_results/$stem.odb in $output"
