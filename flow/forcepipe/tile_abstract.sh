#!/usr/bin/env bash
# Tile views for the top (LEF, slow, typical and fast Liberty) from the tile's latest placed database
# Usage: tile_abstract.sh [OUTPUT_DIR]   (TILE_WORK and TILE_VARIANT name the tile's flow)
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"
output=${1:-build/forcepipe/tile_views}
tile_work=${TILE_WORK:-build/tile}
variant=${TILE_VARIANT:-base}
tile_results=$tile_work/results/asap7/tile/$variant

# the newest database from global placement on, the later stage if two are as new
stem=""
for candidate in 6_final 5_route 5_1_grt 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
  if [[ -f $tile_results/$candidate.odb && ( -z $stem || $tile_results/$candidate.odb -nt $tile_results/$stem.odb ) ]]; then
    stem=$candidate
  fi
done
if [[ -z $stem ]]; then
  echo "tile_abstract: no placed tile database in $tile_results" >&2
  exit 1
fi

# The flow's own abstract step reads the stage's SDC from its results folder, so it gets a
# folder of its own with the database and a copy of that SDC.
work=$project/build/forcepipe/tile_abstract
results=$work/results/asap7/tile/$variant
rm -rf "$work"
mkdir -p "$results" "$output"
ln -s "$project/$tile_results/$stem.odb" "$results/$stem.odb"
if [[ -f $tile_results/$stem.spef ]]; then
  ln -s "$project/$tile_results/$stem.spef" "$results/$stem.spef"
fi
sdc=$(ls "$tile_results"/[1-6]_*.sdc | sort -r | awk -v exact="$tile_results/$stem.sdc" '$0 <= exact' | head -1)
if [[ -z $sdc ]]; then
  echo "tile_abstract: no SDC for $stem in $tile_results" >&2
  exit 1
fi

# write_timing_model counts the clock port's driving cell into every arc, so the copy drives
# every input but the clocks
python3 - "$sdc" "$results/$stem.sdc" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
clocks = set(re.findall(r"create_clock\b[^\n]*\[get_ports \{?([\w\[\]]+)\}?\]", text))
if not clocks:
    sys.exit(f"tile_abstract: no clock port found in {source}")
lines = []
changed = 0
for line in text.splitlines():
    if line.lstrip().startswith("set_driving_cell"):
        if "[all_inputs]" in line:
            line = line.replace("[all_inputs]", "[all_inputs -no_clocks]")
            changed += 1
        else:
            ports = re.search(r"\[get_ports \{?([^}\]]*)\}?\]", line)
            if ports is None:
                sys.exit(f"tile_abstract: cannot read: {line}")
            names = ports.group(1).split()
            kept = [name for name in names if name not in clocks]
            if len(kept) != len(names):
                changed += 1
                if not kept:
                    continue
                line = line[:ports.start()] + "[get_ports {" + " ".join(kept) + "}]" + line[ports.end():]
    lines.append(line)
if not changed:
    sys.exit(f"tile_abstract: no driving cell on {sorted(clocks)} found in {source}")
open(target, "w").write("\n".join(lines) + "\n")
PYTHON

# One session per corner: with several loaded, the fast view gets the slow clock-to-output
for corner in slow:WC typical:TC fast:BC; do
  name=${corner%%:*}
  "${MAKE:-make}" --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$project/flow/tile/config.mk" WORK_HOME="$work" FLOW_VARIANT="$variant" \
    ABSTRACT_SOURCE="$stem" CORNERS="$name" "${name^^}_LIB_FILES=\$(${corner##*:}_NLDM_LIB_FILES)" \
    NUM_CORES="${NUM_CORES:-4}" do-generate_abstract
  cp "$results/tile_$name.lib" "$output/tile_$name.lib"
done
cp "$results/tile.lef" "$output/tile.lef"
echo "tile_abstract: views of $tile_results/$stem.odb in $output"
