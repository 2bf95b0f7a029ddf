#!/usr/bin/env python3
"""Pin tables of the tile and the top from their final databases, as reStructuredText for the integration notes."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def final_database(name):
    return os.path.join(ROOT, "build", name, "results", "asap7", name, "base", "6_final.odb")


DUMP_SCRIPT = """read_db {{{odb}}}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin_die [expr {{[$die xMax] / double($dbu)}}] [expr {{[$die yMax] / double($dbu)}}]"
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      set x [expr {{([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
      set y [expr {{([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]
      puts "pin_box [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] $x $y"
    }}
  }}
}}
puts "pin_end"
"""


class PinError(Exception):
    pass


def read_pins(odb, work):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "pins.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_SCRIPT.format(odb=odb))
    completed = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], capture_output=True,
                               text=True, timeout=1800)
    output = completed.stdout + completed.stderr
    if completed.returncode != 0 or "pin_end" not in output or re.search(r"^\[ERROR|^Error", output, re.M):
        raise PinError(f"openroad could not read {odb}:\n" + "\n".join(output.splitlines()[-8:]))
    die = None
    pins = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "pin_die":
            die = (float(fields[1]), float(fields[2]))
        elif fields and fields[0] == "pin_box":
            name, direction, use, layer = fields[1:5]
            pins.setdefault(name, []).append((direction.lower(), use.lower(), layer, float(fields[5]), float(fields[6])))
    if die is None or not pins:
        raise PinError(f"no pins in {odb}")
    return die, pins


def side(die, x, y):
    width, height = die
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def signal_rows(die, pins):
    rows = []
    for name, boxes in pins.items():
        direction, use, layer, x, y = boxes[0]
        if use in ("power", "ground"):
            continue
        if len(boxes) != 1:
            raise PinError(f"signal pin {name} has {len(boxes)} shapes")
        rows.append((bit_key(name), name, direction, side(die, x, y), layer, x, y))
    return sorted(rows)


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))


def bus_rows(rows):
    """One row a bus and edge: width, direction, layer and the span along the edge."""
    buses = {}
    for (base, index), name, direction, edge, layer, x, y in rows:
        buses.setdefault((base, edge), []).append((index, direction, layer, x if edge in ("north", "south") else y))
    summary = []
    for (base, edge), bits in buses.items():
        indices = [bit[0] for bit in bits]
        name = f"``{base}``" if indices == [-1] else f"``{base}[{bit_ranges(indices)}]``"
        along = [bit[3] for bit in bits]
        span = f"{min(along):.3f}" if len(bits) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        summary.append((edge, min(along), name, len(bits), "/".join(sorted({bit[1] for bit in bits})), edge,
                        "/".join(sorted({bit[2] for bit in bits})), span))
    return [row[2:] for row in sorted(summary)]


def section(level, odb, die, rows, tile=False):
    title = f"{'Tile' if tile else 'Top'} (``{level}``)"
    lines = [title, "-" * len(title), "",
             f"From ``{os.path.relpath(odb, ROOT)}``, a die of {die[0]:.3f} x {die[1]:.3f} um with its origin at the "
             f"lower left corner. Positions are pin centres in um. The span runs along the edge: y on the west and "
             f"east edges, x on the north and south edges.", ""]
    lines += table(("Port", "Bits", "Direction", "Edge", "Layer", "Span (um)"), bus_rows(rows))
    lines += ["", f"Every pin of ``{level}``:", ""]
    lines += table(("Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"),
                   [(f"``{name}``", direction, edge, layer, f"{x:.3f}", f"{y:.3f}")
                    for _, name, direction, edge, layer, x, y in rows])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="forcepipe", help="the top's module (forcepipe_dual for the derivative)")
    parser.add_argument("--tile-master", default="tile", help="the tile's module (tile_dual for the derivative)")
    parser.add_argument("--top-odb", help="default: the top's 6_final.odb")
    parser.add_argument("--tile-odb", help="default: the tile's 6_final.odb")
    parser.add_argument("--output", default=os.path.join(ROOT, "doc", "integration_pins.rst"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "pin_table"))
    arguments = parser.parse_args()

    lines = [f".. Generated by scripts/pin_table.py from the final databases; do not edit by hand.", ""]
    levels = ((arguments.top, arguments.top_odb or final_database(arguments.top)),
              (arguments.tile_master, arguments.tile_odb or final_database(arguments.tile_master)))
    for level, odb in levels:
        if not os.path.isfile(odb):
            print(f"pin_table: no database {odb}")
            return 1
        try:
            die, pins = read_pins(odb, os.path.join(arguments.work, level))
            rows = signal_rows(die, pins)
        except (PinError, subprocess.TimeoutExpired, ValueError) as error:
            print(f"pin_table: {error}")
            return 1
        lines += section(level, odb, die, rows, tile=level == arguments.tile_master) + [""]
        print(f"pin_table: {level}, {len(rows)} signal pins on {', '.join(sorted({row[3] for row in rows}))}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"pin_table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
