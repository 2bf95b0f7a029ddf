#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run from the project's root:  python3 scripts/check_floorplan.py --level tile --odb PLACED.odb
It starts itself again under 'openroad -python' to read the database.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ROOT = Path(__file__).resolve().parents[1]

# Floorplan and scan targets of the specification, section Floorplan, by level
TARGETS = {
    "tile": {
        "config": "flow/tile/config.mk",
        "utilization_pct": (58.0, 2.0),
        "aspect": (1.5, 0.01),
        "pin_edges": {"north"},
        "pin_layers": {"M5", "M3"},
        "pin_order": ["ucode", "jword", "psum"],
        "top_layer": "M6",
        "chains": 4,
        "unscanned": [],
        "synchronizers": None,
        "halo_um": None,
        "orientations": {},
        "channel_max_um": None,
        "tile_master": None,
    },
    # The derivative's two-lane tile, from the tile's flow with its own master
    "tile_dual": {
        "config": "flow/tile/config.mk",
        "flow_variables": {"TILE_MASTER": "tile_dual"},
        "utilization_pct": (58.0, 2.0),
        "aspect": (1.5, 0.01),
        "pin_edges": {"north"},
        "pin_layers": {"M5", "M3"},
        "pin_order": ["ucode", "jword", "psum"],
        "top_layer": "M6",
        "chains": 4,
        "unscanned": [],
        "synchronizers": None,
        "halo_um": None,
        "orientations": {},
        "channel_max_um": None,
        "tile_master": None,
    },
    "forcepipe": {
        "config": "flow/forcepipe/config.mk",
        "utilization_pct": None,
        "aspect": (2.0, 0.01),
        "pin_edges": {"west", "east"},
        "pin_layers": None,
        "pin_order": [],
        "top_layer": "M7",
        "chains": 4,
        # reset synchronizers have asynchronous flops, which have no scan twin
        "unscanned": ["DFFASRHQN*"],
        # The two-flop synchronizers stay plain flops, two in each, so that no chain starts or
        # ends on one (Specification, section Vt mix, scan and clock gating): the request, the
        # acknowledge and the settling stage of the hclk view of rst_n (design review R20)
        "synchronizers": {"module": "sync_2ff", "flops": 2, "count": 3, "masters": ["DFFHQNx1*"]},
        "halo_um": 2.0,
        # tiles: R0 in the lower row, MX in the upper one; SRAMs upright, R0 or MY
        "orientations": {
            "tile": {"lower": ["R0"], "upper": ["MX"]},
            "fakeram_256x128": {"lower": ["R0", "MY"], "upper": ["R0", "MY"]},
            "fakeram_256x64": {"lower": ["R0", "MY"], "upper": ["R0", "MY"]},
        },
        "channel_max_um": 12.0,
        "tile_master": "tile",
    },
    "forcepipe_dual": {
        "config": "flow/forcepipe/config.mk",
        "flow_variables": {"TOP_NAME": "forcepipe_dual", "TILE_MASTER": "tile_dual",
                           "RTL_DIR": "build/dual/source/rtl"},
        "utilization_pct": None,
        "aspect": (2.0, 0.01),
        "pin_edges": {"west", "east"},
        "pin_layers": {"M4"},
        "pin_order": [],
        # host stream and AHB-Lite on the west edge, results on the east edge, all at the spine
        "pin_sides": {"west": ["host_", "ahb_"], "east": ["res_"]},
        "top_layer": "M7",
        "chains": 4,
        "unscanned": ["DFFASRHQN*"],
        "synchronizers": {"module": "sync_2ff", "flops": 2, "count": 3, "masters": ["DFFHQNx1*"]},
        "halo_um": 2.0,
        "orientations": {
            "tile_dual": {"lower": ["R0"], "upper": ["MX"]},
            "fakeram_256x128": {"lower": ["R0", "MY"], "upper": ["R0", "MY"]},
            "fakeram_256x64": {"lower": ["R0", "MY"], "upper": ["R0", "MY"]},
        },
        "channel_max_um": 12.0,
        "tile_master": "tile_dual",
        # Outline derived from the tile's size (Specification, section Floorplan): four columns on
        # the grid of the sites and the M5 tracks, channels of at most 12 um, a spine of at least
        # 93 um in whole rows, 2:1
        "derived_outline": {"columns": 4, "spine_min_um": 93.0, "track_layer": "M5"},
    },
}

SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass: " if passed else "FAIL: ") + text)
        if not passed:
            self.failures += 1


def flow_settings(config, variables):
    """The flow's resolved settings, as ORFS's own make sees them."""
    command = ["make", "-s", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={config}"]
    for name, value in (variables or {}).items():
        command.append(f"{name}={ROOT / value if '/' in value else value}")
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: reading the flow's settings failed\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+): (.*)$", line)
        if match and match.group(1) in SETTINGS:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if not values.get(name)]
    if missing:
        sys.exit(f"check_floorplan: the flow gives no value for {', '.join(missing)}")
    return values


def rerun_in_openroad(arguments):
    command = ["openroad", "-python", "-exit", "-no_splash", str(Path(__file__).resolve())]
    result = subprocess.run(command + arguments, timeout=1800)
    sys.exit(result.returncode)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        sys.exit(f"check_floorplan: {name} is no routing layer")
    return layer.getRoutingLevel()


def is_filler(master):
    name = master.getName()
    return master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP"))


def check_outline(block, target, report, growth=None):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    aspect, tolerance = target["aspect"]
    ratio = width / height
    report.check(abs(ratio / aspect - 1.0) <= tolerance,
                 f"outline {width:.3f} x {height:.3f} um is {ratio:.4f} : 1, "
                 f"target {aspect} : 1 within {tolerance:.0%}")

    if target["utilization_pct"] is None:
        return
    used = 0
    for inst in block.getInsts():
        if not is_filler(inst.getMaster()):
            box = inst.getBBox()
            used += box.getDX() * box.getDY()
    utilization = 100.0 * used / (core.dx() * core.dy())
    goal, points = target["utilization_pct"]
    if growth is not None:
        # A placed database holds the cells before the growth that the outline allows for
        final = goal
        goal = round(final / (1.0 + growth / 100.0), 2)
        report.check(abs(utilization - goal) <= points,
                     f"utilization {utilization:.2f}% of the core, target {goal}% +- {points} points "
                     f"before {growth}% growth to {final}%")
        return
    report.check(abs(utilization - goal) <= points,
                 f"utilization {utilization:.2f}% of the core, target {goal}% +- {points} points")


def pin_edge(block, box):
    die = block.getDieArea()
    edges = []
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    return edges


def check_pins(block, tech, target, report):
    top = layer_level(tech, target["top_layer"])
    misplaced = []
    wrong_layer = []
    spans = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bpins = bterm.getBPins()
        if not bpins:
            misplaced.append(f"{name} (not placed)")
            continue
        for bpin in bpins:
            for box in bpin.getBoxes():
                edges = pin_edge(block, box)
                if not set(edges) & target["pin_edges"]:
                    misplaced.append(f"{name} ({'/'.join(edges) or 'inside'})")
                layer = box.getTechLayer()
                allowed = target["pin_layers"]
                if layer.getRoutingLevel() > top or (allowed and layer.getName() not in allowed):
                    wrong_layer.append(f"{name} ({layer.getName()})")
                group = re.sub(r"\[\d+\]$", "", name)
                low, high = spans.get(group, (box.xMin(), box.xMax()))
                spans[group] = (min(low, box.xMin()), max(high, box.xMax()))
    edges = "/".join(sorted(target["pin_edges"]))
    report.check(not misplaced, f"every signal pin on the {edges} edge"
                 + (f"; not: {', '.join(misplaced[:8])}" if misplaced else ""))
    report.check(not wrong_layer, "every signal pin on an allowed layer"
                 + (f"; not: {', '.join(wrong_layer[:8])}" if wrong_layer else ""))

    order = target["pin_order"]
    if order:
        present = [group for group in order if group in spans]
        ordered = all(spans[a][1] < spans[b][0] for a, b in zip(present, present[1:]))
        report.check(present == order and ordered,
                     f"pin groups {', '.join(order)} apart and in that order from west to east")


def check_layers(block, tech, target, settings, report):
    top = layer_level(tech, target["top_layer"])
    for name in SETTINGS:
        report.check(layer_level(tech, settings[name]) <= top,
                     f"{name} = {settings[name]}, at most {target['top_layer']}")
    above = set()
    for net in block.getNets():
        # M8 and M9 carry the supply mesh; only signal and clock wiring is held to the top layer
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    above.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
                opcode = decoder.next()
    report.check(not above, f"no signal wire above {target['top_layer']}"
                 + (f"; found on {', '.join(sorted(above))}" if above else ""))


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        if net is None:
            break
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = net_driver(net)
        if driver is None:
            break
        cell = driver.getInst()
        source = cell.findITerm("CLK") or cell.findITerm("A")
        if source is None:
            break
        net = source.getNet()
    return None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def chain_loads(net, depth=0):
    """Scan inputs and output ports that a chain net reaches, through repeaters."""
    found = []
    # The final top's hold repair puts up to eight buffers in series behind a scan input
    if net is None or depth > 64:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif is_repeater(inst):
            found += chain_loads(net_driver_output(inst), depth + 1)
    return found


def net_driver_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def synchronizer_scopes(netlist, module):
    """Instance paths of a module in the synthesized netlist, whose module names carry them."""
    if not Path(netlist).is_file():
        sys.exit(f"check_floorplan: {netlist} does not exist, so synchronizers cannot be found")
    pattern = re.compile(r"^module \\" + re.escape(module) + r"\$[^.\s]+\.(\S+) ", re.MULTILINE)
    return [path.replace(".", "/") + "/" for path in pattern.findall(Path(netlist).read_text())]


def check_scan(block, target, report, netlist):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
    plain = [inst for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
             and not matches(inst.getMaster().getName(), target["unscanned"])]

    rule = target["synchronizers"]
    if rule:
        scopes = synchronizer_scopes(netlist, rule["module"])
        report.check(len(scopes) == rule["count"],
                     f"{len(scopes)} {rule['module']} synchronizers in {netlist}, {rule['count']} expected")
        for scope in scopes:
            members = [inst for inst in plain if inst.getName().startswith(scope)]
            scanned = [inst for inst in flops if inst.getName().startswith(scope)]
            allowed = all(matches(inst.getMaster().getName(), rule["masters"]) for inst in members)
            report.check(len(members) == rule["flops"] and not scanned and allowed,
                         f"synchronizer {scope.rstrip('/')}: {len(members)} plain flops, "
                         f"{len(scanned)} scan flops, {rule['flops']} plain ones expected")
        plain = [inst for inst in plain if not any(inst.getName().startswith(scope) for scope in scopes)]
    names = [inst.getName() for inst in plain]
    report.check(not names, f"every other flop a scan flop ({len(flops)} scan flops)"
                 + (f"; not: {', '.join(names[:5])}" if names else ""))

    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("note: chains are not stitched yet in this database")
        return
    report.check(len(stitched) == len(flops),
                 f"scan inputs connected on {len(stitched)} of {len(flops)} scan flops")

    visited = set()
    for chain in range(target["chains"]):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            report.check(False, f"chain {chain}: no net on scan_in[{chain}]")
            continue
        clocks = set()
        length = 0
        net = port.getNet()
        end = None
        while end is None:
            loads = chain_loads(net)
            inputs = [load for load in loads if isinstance(load, odb.dbITerm)]
            ports = [load for load in loads if isinstance(load, odb.dbBTerm)]
            if not inputs and len(ports) == 1:
                end = ports[0].getName()
                break
            if len(inputs) != 1 or ports:
                end = f"{len(inputs)} scan inputs and {len(ports)} scan outputs"
                break
            inst = inputs[0].getInst()
            if inst.getName() in visited:
                end = "a loop"
                break
            visited.add(inst.getName())
            clocks.add(clock_port(inst))
            length += 1
            net = inst.findITerm("QN").getNet()
        report.check(end == f"scan_out[{chain}]" and len(clocks) == 1 and None not in clocks,
                     f"chain {chain}: scan_in[{chain}] to {end}, {length} flops, "
                     f"clocks {', '.join(sorted(str(c) for c in clocks))}")
    report.check(len(visited) == len(flops),
                 f"{len(visited)} of {len(flops)} scan flops on the {target['chains']} chains")


def check_macros(block, target, report):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if target["halo_um"] is None:
        report.check(not macros, f"no macros in this level ({len(macros)} found)")
        return
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    halo = round(target["halo_um"] * block.getDbUnitsPerMicron())
    standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cells = [inst.getBBox() for inst in standard if inst.isPlaced()]
    # Before global placement only the taps stand where the floorplan put them. The tie cells that
    # it adds wait at the origin, where their unplaced loads are, so they are not judged yet.
    if not all(inst.isPlaced() for inst in standard):
        print("note: cells are not placed yet in this database, so only the taps are held to the keep-outs")
        cells = [inst.getBBox() for inst in standard if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        master = macro.getMaster().getName()
        row = "upper" if (box.yMin() + box.yMax()) / 2 > middle else "lower"
        allowed = target["orientations"].get(master, {}).get(row)
        orient = macro.getOrient()
        report.check(allowed is not None and orient in allowed,
                     f"{name} ({master}, {row} row) in {orient}, allowed {allowed}")
        intruders = sum(1 for cell in cells
                        if cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                        and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo)
        report.check(intruders == 0, f"{name}: keep-out of {target['halo_um']} um clear "
                     f"({intruders} cells inside)")

    tiles = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == target.get("tile_master")),
                   key=lambda box: (box.yMin(), box.xMin()))
    rows = {}
    for box in tiles:
        rows.setdefault(box.yMin(), []).append(box)
    for y, boxes in rows.items():
        for left, right in zip(boxes, boxes[1:]):
            gap = um(block, right.xMin() - left.xMax())
            report.check(0 <= gap <= target["channel_max_um"],
                         f"channel of {gap:.2f} um between tiles at y = {um(block, y):.2f} um, "
                         f"at most {target['channel_max_um']} um")


def grid_down(value, grid):
    return value // grid * grid


def grid_up(value, grid):
    return -(-value // grid) * grid


def check_derived_outline(database, block, tech, target, report):
    """Outline, columns, spine and the microcode SRAM's place, derived from the tile's size."""
    rule = target["derived_outline"]
    dbu = block.getDbUnitsPerMicron()
    halo = round(target["halo_um"] * dbu)
    name = target["tile_master"]
    master = database.findMaster(name)
    rows = block.getRows()
    if master is None or not rows:
        report.check(False, f"outline: no master {name} or no rows to derive the outline from")
        return
    site = rows[0].getSite()
    row_h = site.getHeight()
    grid = math.lcm(site.getWidth(), tech.findLayer(rule["track_layer"]).getPitch())
    tile_w = master.getWidth()
    tile_h = master.getHeight()
    columns = rule["columns"]
    pitch = grid_down(tile_w + round(target["channel_max_um"] * dbu), grid)
    columns_w = (columns - 1) * pitch + tile_w
    band = grid_up(tile_h, row_h)
    spine = grid_up(max(round(rule["spine_min_um"] * dbu), (columns_w + 1) // 2 - 2 * band), row_h)
    die_h = 2 * band + spine
    die_w = 2 * die_h
    west = grid_down(die_w - columns_w, grid)
    print(f"note: from {name} of {um(block, tile_w):.3f} x {um(block, tile_h):.3f} um: column pitch "
          f"{um(block, pitch):.3f}, channel {um(block, pitch - tile_w):.3f}, outline {um(block, die_w):.3f} x "
          f"{um(block, die_h):.3f}, spine {um(block, spine):.3f}, west section {um(block, west):.3f} um")

    die = block.getDieArea()
    report.check((die.xMin(), die.yMin(), die.dx(), die.dy()) == (0, 0, die_w, die_h),
                 f"outline {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, derived "
                 f"{um(block, die_w):.3f} x {um(block, die_h):.3f}")
    report.check(die.dy() - 2 * band >= rule["spine_min_um"] * dbu,
                 f"spine {um(block, die.dy() - 2 * band):.3f} um between the tile rows, "
                 f"at least {rule['spine_min_um']} um")

    # every tile on its column, the lower row on the south edge and the upper row on the spine
    expected = {(west + column * pitch, y) for column in range(columns) for y in (0, band + spine)}
    placed = {(inst.getBBox().xMin(), inst.getBBox().yMin()) for inst in block.getInsts()
              if inst.getMaster().getName() == name}
    stray = [f"({um(block, x):.3f}, {um(block, y):.3f})" for x, y in sorted(placed - expected)]
    report.check(placed == expected,
                 f"{len(placed)} {name} at the derived columns, x = {um(block, west):.3f} + n * "
                 f"{um(block, pitch):.3f} um, and rows, y = 0 and {um(block, band + spine):.3f} um"
                 + (f"; not: {', '.join(stray[:4])}" if stray else ""))

    # SRAMs inside the spine. The microcode SRAM stands in the west section, or where there is
    # none, at the west end of column 0's spine beside that column's two j-buffers.
    spine_lo, spine_hi = band, band + spine
    buffers = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    ucodes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    outside = [box for box in buffers + ucodes if box.yMin() < spine_lo or box.yMax() > spine_hi]
    report.check(len(buffers) == 8 and len(ucodes) == 1 and not outside,
                 f"{len(buffers)} j-buffers and {len(ucodes)} microcode SRAM, {len(outside)} outside the spine")
    if len(ucodes) != 1:
        return
    ucode = ucodes[0]
    where = f"microcode SRAM at x = {um(block, ucode.xMin()):.3f} to {um(block, ucode.xMax()):.3f} um"
    if west - halo >= 5 * dbu:
        report.check(ucode.xMax() <= west, f"{where}, in the west section")
        return
    column_0 = [box for box in buffers if west <= (box.xMin() + box.xMax()) // 2 < west + tile_w]
    beside = len(column_0) == 2 and ucode.xMin() >= west and all(
        ucode.xMax() + 2 * halo <= box.xMin() for box in column_0)
    first = min((box.xMin() for box in column_0), default=0)
    report.check(beside, f"{where}, in column 0's spine west of its {len(column_0)} j-buffers "
                 f"(from x = {um(block, first):.3f} um)")


def check_pin_sides(block, target, report):
    """Each interface on its own edge, within the spine's height."""
    die = block.getDieArea()
    tile_h = max((inst.getBBox().getDY() for inst in block.getInsts()
                  if inst.getMaster().getName() == target["tile_master"]), default=0)
    spine_lo, spine_hi = tile_h, die.yMax() - tile_h
    for side, prefixes in target["pin_sides"].items():
        names = []
        wrong = []
        for bterm in block.getBTerms():
            name = bterm.getName()
            if not name.startswith(tuple(prefixes)):
                continue
            names.append(name)
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes or any(side not in pin_edge(block, box) or box.yMin() < spine_lo or box.yMax() > spine_hi
                                for box in boxes):
                wrong.append(name)
        groups = ", ".join(prefix + "*" for prefix in prefixes)
        report.check(names and not wrong, f"{len(names)} pins {groups} on the {side} edge at the spine"
                     + (f"; not: {', '.join(wrong[:8])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="ORFS design configuration (default: the level's)")
    parser.add_argument("--growth", type=float,
                        help="percent by which the outline lets the cells grow after placement; on a placed "
                             "database the utilization target is the final one less that growth")
    parser.add_argument("--netlist", help="synthesized netlist that names the synchronizers "
                        "(default: 1_2_yosys.v beside the database)")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    config = arguments.config or target["config"]
    for path in (arguments.odb, config):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} does not exist")

    global odb
    try:
        import odb
    except ImportError:
        rerun_in_openroad(sys.argv[1:])

    settings = flow_settings(config, target.get("flow_variables"))
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()

    report = Report()
    print(f"check_floorplan: {arguments.level}, {arguments.odb}, {config}")
    check_outline(block, target, report, arguments.growth)
    check_pins(block, tech, target, report)
    check_layers(block, tech, target, settings, report)
    netlist = arguments.netlist or str(Path(arguments.odb).resolve().parent / "1_2_yosys.v")
    check_scan(block, target, report, netlist)
    check_macros(block, target, report)
    if target.get("derived_outline"):
        check_derived_outline(database, block, tech, target, report)
    if target.get("pin_sides"):
        check_pin_sides(block, target, report)
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} "
          f"({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
