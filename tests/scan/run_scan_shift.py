#!/usr/bin/env python3
"""Scan shift through every chain of the placed tile and top, from netlists written out of their databases."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty_models  # noqa: E402

BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
BUILD = os.path.join(ROOT, "build")
# Placed database and chain list of each level, by default
LEVELS = {
    level: {
        "odb": os.path.join(BUILD, level, "results", "asap7", level, "base", "3_3_place_gp.odb"),
        "chains": os.path.join(BUILD, level, "scan_chains.txt"),
        "kind": "tile" if level.startswith("tile") else "top",
    }
    for level in ("tile", "forcepipe", "tile_dual", "forcepipe_dual")
}
TILE_OF = {"forcepipe": "tile", "forcepipe_dual": "tile_dual"}
MAX_CHAINS = 16
SHIFT_EXTRA = 32

# Top chains through the tiles, west to east along each row, as forcepipe.sv stitches them
TILE_ROWS = {4: ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"], 8: ["u_tile_4", "u_tile_5", "u_tile_6", "u_tile_7"]}
TILE_CHAINS = 4


class ScanError(Exception):
    pass


# Chain list

def read_chains(path):
    """Chains of the list that flow/common/scan_insert.tcl writes after global placement."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain":
                if len(fields) != 10 or fields[4] != "clock" or fields[6] != "flops" or fields[8] != "scan_out_inverted":
                    raise ScanError(f"{path}:{number}: unparsed chain line")
                chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3], "clock": fields[5],
                               "length": int(fields[7]), "inverted": int(fields[9]), "flops": []})
            elif len(fields) == 3 and fields[0].isdigit() and fields[1] in ("0", "1") and chains:
                chains[-1]["flops"].append((int(fields[0]), int(fields[1]), fields[2].replace("\\", "")))
            else:
                raise ScanError(f"{path}:{number}: unparsed line {text[:60]!r}")
    if not chains:
        raise ScanError(f"{path}: no chain")
    for chain in chains:
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(chain["length"])):
            raise ScanError(f"{path}: chain {chain['index']} lists {len(positions)} positions for {chain['length']} flops")
        # the port is driven by the last flop's output, through buffers only
        if chain["length"] and chain["inverted"] != chain["flops"][-1][1]:
            raise ScanError(f"{path}: chain {chain['index']} gives its last flop and its scan_out different parities")
    return chains


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def net_name(tokens, index):
    """One net reference (escaped name, or name with a bit select) at tokens[index]."""
    name = tokens[index]
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def expression_bits(tokens, index):
    """Bits of a connection, most significant first, and the index after it."""
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            name, index = net_name(tokens, index)
            bits.append(name)
        return bits, index + 1
    if tokens[index] == ")":
        return [], index
    name, index = net_name(tokens, index)
    return [name], index


def read_netlist(path):
    """Top module of a netlist written by OpenROAD: ports with widths, instances and assigns."""
    with open(path) as handle:
        tokens = TOKEN.findall(re.sub(r"(?m)^\s*//.*$", "", handle.read()))
    ports = {}
    instances = {}
    assigns = []
    index = 0
    if "module" not in tokens:
        raise ScanError(f"{path}: no module")
    index = tokens.index("module")
    module = tokens[index + 1]
    while tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens):
        word = tokens[index]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = 1
            index += 1
            if tokens[index] == "[":
                width = int(tokens[index + 1]) - int(tokens[index + 3]) + 1
                index += 5
            names = []
            while tokens[index] != ";":
                if tokens[index] != ",":
                    names.append(tokens[index])
                index += 1
            if word != "wire":
                for name in names:
                    ports[name] = (word, width)
            index += 1
        elif word == "assign":
            left, index = net_name(tokens, index + 1)
            if tokens[index] != "=":
                raise ScanError(f"{path}: unparsed assign to {left}")
            right, index = net_name(tokens, index + 1)
            assigns.append((left, right))
            index += 1
        else:
            cell, name = word, tokens[index + 1]
            if tokens[index + 2] != "(":
                raise ScanError(f"{path}: unparsed statement at {cell} {name}")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ScanError(f"{path}: unparsed connection of {name}")
                pin = tokens[index + 1]
                bits, index = expression_bits(tokens, index + 3)
                if tokens[index] != ")":
                    raise ScanError(f"{path}: unparsed connection {name}.{pin}")
                pins[pin] = bits
                index += 1
            instances[name.lstrip("\\")] = (cell, pins)
            index += 2
    return module, ports, instances, assigns


# Netlist from the database

WRITE_SCRIPT = """read_db {odb}
write_verilog {netlist}
set macros [open {macros} w]
set seen {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock] && [lsearch -exact $seen [$master getName]] < 0}} {{
    lappend seen [$master getName]
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"}} {{
        puts $macros "[$master getName] [$mterm getName] [$mterm getIoType]"
      }}
    }}
  }}
}}
close $macros
"""


def write_netlist(odb, work, level, timeout):
    netlist = os.path.join(work, f"{level}.v")
    macros = os.path.join(work, f"{level}_macros.txt")
    script = os.path.join(work, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_SCRIPT.format(odb=odb, netlist=netlist, macros=macros))
    for path in (netlist, macros):
        if os.path.exists(path):
            os.remove(path)
    completed = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "-no_splash", script],
                               capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, f"write_{level}.log"), "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    if completed.returncode != 0 or not os.path.exists(netlist) or not os.path.exists(macros) \
            or re.search(r"\[ERROR", completed.stdout + completed.stderr):
        raise ScanError(f"openroad could not write the netlist of {odb}")
    return netlist, macros


def macro_stubs(macros_path, output):
    """Ports only, outputs unknown: the SRAMs and tiles are not part of the simulated chains."""
    masters = {}
    with open(macros_path) as handle:
        for line in handle:
            master, pin, direction = line.split()
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = masters.setdefault(master, {}).setdefault(base, [direction, -1])
            if bit is not None:
                entry[1] = max(entry[1], bit)
    lines = ["// Generated by tests/scan/run_scan_shift.py: port stubs of the macros"]
    for master, pins in sorted(masters.items()):
        lines.append(f"module {master} ({', '.join(sorted(pins))});")
        for base, (direction, top_bit) in sorted(pins.items()):
            width = f" [{top_bit}:0]" if top_bit >= 0 else ""
            if direction == "OUTPUT":
                lines.append(f"  output{width} {base};")
                lines.append(f"  assign {base} = 'x;")
            else:
                lines.append(f"  input{width} {base};")
        lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return set(masters)


# Bench files

def write_bench_includes(work, module, ports, chains, scan_in_port, scan_out_port):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "hclk"):
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = name
        elif name == scan_in_port:
            value = f"scan_in[{width - 1}:0]"
        elif name == scan_out_port:
            value = f"scan_out[{width - 1}:0]"
        elif name in ("rst_n", "hresetn"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/run_scan_shift.py\n")
        handle.write(f"  {module} dut (\n" + ",\n".join(connections) + "\n  );\n")
    with open(os.path.join(work, "scan_peek.svh"), "w") as handle:
        handle.write("    // Generated by tests/scan/run_scan_shift.py\n")
        for chain in chains:
            for position, _, name in chain["flops"]:
                handle.write(f'    $fdisplay(result, "{chain["index"]} {position} %b", dut.\\{name} .QN);\n')


def write_pattern(path, cycles, seed):
    rng = random.Random(seed)
    pattern = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(MAX_CHAINS)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(MAX_CHAINS))) + "\n")
    return pattern


def compare(chains, pattern, cycles, result_path):
    """Mismatches of each chain's scan_out stream and of its flops after the last edge."""
    with open(result_path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or lines[-1] != "end":
        raise ScanError(f"{result_path}: the bench did not finish")
    stream = lines[:cycles]
    peeks = lines[cycles:-1]
    if len(stream) != cycles or any(len(line) != MAX_CHAINS for line in stream):
        raise ScanError(f"{result_path}: {len(stream)} scan_out lines for {cycles} cycles")
    observed = {}
    for line in peeks:
        fields = line.split()
        if len(fields) != 3:
            raise ScanError(f"{result_path}: unparsed line {line!r}")
        observed[(int(fields[0]), int(fields[1]))] = fields[2]

    reports = {}
    for chain in chains:
        index, length, inverted = chain["index"], chain["length"], chain["inverted"]
        wrong_out = []
        for cycle in range(length - 1, cycles):
            expected = pattern[index][cycle - length + 1] ^ inverted
            bit = stream[cycle][MAX_CHAINS - 1 - index]
            if bit != str(expected):
                wrong_out.append(cycle)
        wrong_flops = []
        for position, parity, name in chain["flops"]:
            expected = pattern[index][cycles - 1 - position] ^ parity
            if observed.get((index, position)) != str(expected):
                wrong_flops.append(position)
        checked = cycles - length + 1
        note = ""
        if wrong_out:
            # a chain that is longer or shorter than listed matches at another offset
            for offset in range(-4, 5):
                for flip in (0, 1):
                    good = all(stream[c][MAX_CHAINS - 1 - index] == str(pattern[index][c - length + 1 - offset] ^ inverted ^ flip)
                               for c in range(length + 4, cycles - 4))
                    if good and (offset, flip) != (0, 0):
                        note = f"; the stream matches a chain of {length + offset} flops" + (" with the inversion flipped" if flip else "")
        reports[index] = (checked, wrong_out, wrong_flops, note)
    return reports


def simulate_level(level, odb, chains_path, work, seed, timeout, flow_home, netlist=None):
    """Shift through every listed chain; the netlist is written from odb unless one is given."""
    os.makedirs(work, exist_ok=True)
    chains = read_chains(chains_path)
    macros = None
    if netlist is None:
        netlist, macros = write_netlist(odb, work, level, timeout)
    module, ports, instances, assigns = read_netlist(netlist)

    for chain in chains:
        for _, _, name in chain["flops"]:
            if name not in instances:
                raise ScanError(f"chain {chain['index']}: {name} is not in the netlist")
            if not instances[name][0].startswith("SDFH"):
                raise ScanError(f"chain {chain['index']}: {name} is a {instances[name][0]}, not a scan flop")
        for port in (chain["scan_in"], chain["scan_out"]):
            base = port.split("[")[0]
            if base not in ports:
                raise ScanError(f"chain {chain['index']}: port {port} is not in the netlist")
        if chain["index"] >= MAX_CHAINS:
            raise ScanError(f"chain {chain['index']}: the bench holds {MAX_CHAINS} chains")

    cells = os.path.join(work, f"{level}_cells.v")
    liberty_models.write_models(liberty_models.netlist_cells([netlist]), cells, flow_home)
    sources = [BENCH, netlist, cells]
    if macros is not None:
        sources.append(os.path.join(work, f"{level}_macros.v"))
        macro_stubs(macros, sources[-1])
    write_bench_includes(work, module, ports, chains, "scan_in", "scan_out")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + SHIFT_EXTRA
    pattern_path = os.path.join(work, "pattern.txt")
    pattern = write_pattern(pattern_path, cycles, seed)

    binary = os.path.join(work, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", work] + sources
    completed = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    errors = [line for line in (completed.stdout + completed.stderr).splitlines() if "error" in line.lower()]
    if completed.returncode != 0 or errors:
        raise ScanError("iverilog failed: " + "; ".join(errors[:5]))

    result_path = os.path.join(work, "result.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    start = time.time()
    completed = subprocess.run(["vvp", "-n", binary, f"+pattern={pattern_path}", f"+result={result_path}",
                                f"+cycles={cycles}"], capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    if completed.returncode != 0 or "SCAN ERROR" in completed.stdout or not os.path.exists(result_path):
        raise ScanError(f"the shift simulation failed: {(completed.stdout + completed.stderr)[-400:]}")
    reports = compare(chains, pattern, cycles, result_path)
    return chains, reports, cycles, time.time() - start, (ports, instances, assigns)


def chain_failures(chains, reports):
    """One line for every chain whose stream or flops differ from the expected."""
    lines = []
    for chain in chains:
        checked, wrong_out, wrong_flops, note = reports[chain["index"]]
        if wrong_out or wrong_flops:
            lines.append(f"chain {chain['index']}: {len(wrong_out)} of {checked} scan_out bits and "
                         f"{len(wrong_flops)} flops wrong{note}")
    return lines


# Chains through the tiles, by connectivity in the top netlist

def cell_pins(instances, flow_home, macros_path):
    """Output pins of every cell and macro, and the buffers and inverters among the cells, from
    their Liberty functions and the macros' own pin directions."""
    names = {cell for cell, _ in instances.values() if "_ASAP7_75t_" in cell}
    cells = liberty_models.find_cells(liberty_models.library_files(flow_home), sorted(names))
    kinds = {}
    outputs = {}
    for name, (attributes, groups) in cells.items():
        pins = [(names_[0], liberty_models.parse_group(body)[0]) for kind, names_, body in groups if kind == "pin"]
        inputs = [pin for pin, values in pins if values.get("direction") == "input"]
        driven = [(pin, values.get("function", "").replace(" ", "")) for pin, values in pins
                  if values.get("direction") == "output"]
        outputs[name] = {pin for pin, _ in driven}
        if len(inputs) == 1 and len(driven) == 1:
            function = driven[0][1].strip("()")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], driven[0][0])
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                kinds[name] = ("inverter", inputs[0], driven[0][0])
    with open(macros_path) as handle:
        for line in handle:
            master, pin, direction = line.split()
            if direction == "OUTPUT":
                outputs.setdefault(master, set()).add(pin.split("[")[0])
    unknown = sorted({cell for cell, pins in instances.values() if cell not in outputs and pins})
    for cell, _ in instances.values():
        # physical cells (taps) have no Liberty view and no pins
        outputs.setdefault(cell, set())
    if unknown:
        raise ScanError(f"no pin directions for {', '.join(unknown[:5])}")
    return kinds, outputs


def trace_tile_chains(netlist, tile_chains, flow_home, macros_path):
    """Each top chain through a row of tiles: port, buffers and inverters, tile pins, port."""
    ports, instances, assigns = netlist
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in assigns:
        alias[root(left)] = root(right)
    loads = {}
    kinds, outputs = cell_pins(instances, flow_home, macros_path)
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in outputs[cell]:
                continue
            for position, bit in enumerate(bits):
                key = (name, pin, len(bits) - 1 - position if len(bits) > 1 else None)
                loads.setdefault(root(bit), []).append(key)

    def follow(net):
        """From a net through buffers and inverters to the single non-buffer load; the inversions."""
        inversions = 0
        for _ in range(64):
            sinks = [key for key in loads.get(root(net), [])]
            buffers = [key for key in sinks if instances[key[0]][0] in kinds and key[1] == kinds[instances[key[0]][0]][1]]
            others = [key for key in sinks if key not in buffers]
            if len(sinks) == 1 and buffers:
                cell = instances[buffers[0][0]][0]
                inversions += kinds[cell][0] == "inverter"
                net = instances[buffers[0][0]][1][kinds[cell][2]][0]
                continue
            return others, inversions, net
        raise ScanError(f"no end found after 64 buffers from {net}")

    def port_bit(name, bit):
        direction, width = ports.get(name, (None, 0))
        if bit >= width:
            return None
        return f"{name}[{bit}]" if width > 1 else name

    results = []
    for first, row in TILE_ROWS.items():
        for k in range(TILE_CHAINS):
            chain = first + k
            problems = []
            start = port_bit("scan_in", chain)
            end = port_bit("scan_out", chain)
            if start is None or end is None:
                results.append((chain, None, [f"the netlist has no port scan_in[{chain}] or scan_out[{chain}]"]))
                continue
            net = start
            flops = 0
            inverted = 0
            for tile in row:
                sinks, inversions, net = follow(net)
                inverted += inversions
                target = (tile, "scan_in", k)
                if sinks != [target]:
                    problems.append(f"{net} reaches {sinks or 'nothing'} instead of {tile}.scan_in[{k}] alone")
                    break
                cell, pins = instances[tile]
                bits = pins.get("scan_out", [])
                if len(bits) != TILE_CHAINS:
                    problems.append(f"{tile}.scan_out has {len(bits)} bits connected")
                    break
                net = bits[TILE_CHAINS - 1 - k]
                flops += tile_chains[k]["length"]
                inverted += tile_chains[k]["inverted"]
            if not problems:
                sinks, inversions, net = follow(net)
                inverted += inversions
                if root(net) != root(end) or sinks:
                    problems.append(f"{row[-1]}.scan_out[{k}] does not reach port {end} alone")
            results.append((chain, (flops, inverted % 2), problems))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="*", default=["tile", "forcepipe"], choices=sorted(LEVELS))
    parser.add_argument("--tile-odb", help="default: the placed database of the tile level in --levels")
    parser.add_argument("--tile-chains", help="default: the chain list of the tile level in --levels")
    parser.add_argument("--top-odb", help="default: the placed database of the top level in --levels")
    parser.add_argument("--top-chains", help="default: the chain list of the top level in --levels")
    parser.add_argument("--work", default=os.path.join(BUILD, "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    # The top's chains through the tiles are judged with its own tile's chain list
    kinds = {LEVELS[level]["kind"]: level for level in args.levels}
    if len(kinds) != len(args.levels):
        parser.error("--levels takes one tile level and one top level at most")
    top = kinds.get("top", "forcepipe")
    tile = kinds.get("tile", TILE_OF[top])
    args.tile_odb = args.tile_odb or LEVELS[tile]["odb"]
    args.tile_chains = args.tile_chains or LEVELS[tile]["chains"]
    args.top_odb = args.top_odb or LEVELS[top]["odb"]
    args.top_chains = args.top_chains or LEVELS[top]["chains"]
    paths = {"tile": (args.tile_odb, args.tile_chains), "top": (args.top_odb, args.top_chains)}

    passed = 0
    failed = 0

    def outcome(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text)
        if good:
            passed += 1
        else:
            failed += 1

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            outcome(False, f"{tool} not found")
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    # The small case first: its true chain list must pass and one that leaves out a flop must fail
    case = os.path.join(ROOT, "tests", "cases", "scan_shift_case.v")
    for label, chains_name, good in (("true chain list", "scan_shift_case_chains.txt", True),
                                     ("chain list without a flop", "scan_shift_bad_missing_flop.txt", False)):
        try:
            chains, reports, _, _, _ = simulate_level(
                "case", None, os.path.join(ROOT, "tests", "cases", chains_name), os.path.join(args.work, "case"),
                args.seed, args.timeout, flow_home, netlist=case)
            problems = chain_failures(chains, reports)
        except (ScanError, liberty_models.LibertyError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            outcome(False, f"case, {label}: {error}")
            continue
        if good:
            outcome(not problems, f"case, {label}: " + (problems[0] if problems else "every chain as expected"))
        else:
            outcome(bool(problems), f"case, {label}: " + (f"caught ({problems[0]})" if problems else "not caught"))

    for level in args.levels:
        odb, chains_path = paths[LEVELS[level]["kind"]]
        missing = [path for path in (odb, chains_path) if not os.path.exists(path)]
        if missing:
            outcome(False, f"{level}: {', '.join(missing)} not found")
            continue
        try:
            chains, reports, cycles, seconds, netlist = simulate_level(
                level, odb, chains_path, os.path.join(args.work, level), args.seed, args.timeout, flow_home)
        except (ScanError, liberty_models.LibertyError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            outcome(False, f"{level}: {error}")
            continue
        print(f"{level}: {len(chains)} chains shifted {cycles} cycles in {seconds:.0f} s")
        for chain in chains:
            checked, wrong_out, wrong_flops, note = reports[chain["index"]]
            label = (f"{level} chain {chain['index']} ({chain['scan_in']} to {chain['scan_out']}, {chain['clock']}, "
                     f"{chain['length']} flops, scan_out {'inverted' if chain['inverted'] else 'true'})")
            if wrong_out or wrong_flops:
                outcome(False, f"{label}: {len(wrong_out)} of {checked} scan_out bits and {len(wrong_flops)} flops wrong"
                        f"{', first flop ' + str(wrong_flops[0]) if wrong_flops else ''}{note}")
            else:
                outcome(True, f"{label}: {checked} scan_out bits and every flop as expected")

        if LEVELS[level]["kind"] == "top":
            try:
                tile_chains = read_chains(args.tile_chains)
                if len(tile_chains) != TILE_CHAINS:
                    raise ScanError(f"the tile has {len(tile_chains)} chains, not {TILE_CHAINS}")
                traced = trace_tile_chains(netlist, tile_chains, flow_home,
                                           os.path.join(args.work, level, f"{level}_macros.txt"))
            except (ScanError, liberty_models.LibertyError, OSError) as error:
                outcome(False, f"{level} chains through the tiles: {error}")
                continue
            for chain, summary, problems in traced:
                if problems:
                    outcome(False, f"{level} chain {chain} through the tiles: {problems[0]}")
                else:
                    flops, inverted = summary
                    outcome(True, f"{level} chain {chain}: port to port through four tiles, {flops} flops, "
                                  f"scan_out {'inverted' if inverted else 'true'} (by connectivity)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
