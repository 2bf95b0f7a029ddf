#!/usr/bin/env python3
"""Tcl that rebuilds the fan-in cones of changed endpoints from a new synthesis, for the ECO session.

No tool computes a functional patch, so the cones are copied by hand: the patched RTL is
synthesised, and each changed endpoint's combinational fan-in is walked back in that netlist to
register outputs and input ports. The walk's cells become new instances in the routed database,
joined to the database's nets of the same registers and ports. The endpoints are named on the
command line from the RTL patch; sign-off's equivalence check against the new synthesis judges
the result.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|tile)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A hierarchical Yosys netlist, flattened with '/' between instance names."""

    def __init__(self, path, top):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        self.modules = {plain(match.group(1)): match.group(2)
                        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)}
        self.parent = {}
        self.cells = {}
        self.flatten(top, "", {})

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix, ports):
        body = self.modules[module]

        def net(name):
            name = plain(name)
            if name in ports and isinstance(ports[name], str):
                return ports[name]
            bit = re.match(r"^(.+)\[(\d+)\]$", name)
            if bit and bit.group(1) in ports:
                # a bit of a bus port: a bus net of the parent, or one member of a concatenation
                outer = ports[bit.group(1)]
                index = int(bit.group(2))
                if isinstance(outer, list):
                    if index >= len(outer):
                        sys.exit(f"cone_patch: {prefix}{name} lies beyond its port's concatenation")
                    return outer[index]
                return f"{outer}[{index}]"
            return prefix + name

        def connection(value):
            value = value.strip()
            if value.startswith("{"):
                members = [member.strip() for member in value.strip("{}").split(",")]
                return [net(member) for member in reversed(members)]
            span = re.match(r"^(\\?\S+?)\[(\d+):(\d+)\]$", value)
            if span:
                high, low = int(span.group(2)), int(span.group(3))
                return [net(f"{plain(span.group(1))}[{index}]") for index in range(low, high + 1)]
            return net(value)

        for target, source in ASSIGN.findall(body):
            if source.startswith(("1'", "0'")) or re.match(r"^\d+'", source):
                continue
            self.join(net(target), net(source))
        for master, name, pins in CELL.findall(body):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master in self.modules or plain(master) in self.modules:
                connections = {pin: connection(value) for pin, value in PIN.findall(pins) if value}
                self.flatten(plain(master), prefix + plain(name) + "/", connections)
            else:
                connections = {pin: net(value) for pin, value in PIN.findall(pins) if value}
                self.cells[prefix + plain(name)] = (master, connections)

    def drivers(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            for pin, value in connections.items():
                if pin in OUTPUT_PINS:
                    found[self.find(value)] = (name, pin)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="forcepipe")
    parser.add_argument("--endpoint", action="append", default=[],
                        help="changed output port, or REGISTER/PIN of a changed register")
    parser.add_argument("--rename", action="append", default=[],
                        help="NEW=OLD: a register that the new synthesis names otherwise")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.synth, arguments.top)
    drivers = netlist.drivers()
    renamed = dict(item.split("=", 1) for item in arguments.rename)

    lines = ["# Generated by eco/cone_patch.py from " + arguments.synth,
             "# eco_cell MASTER NAME {PIN NET ...}, eco_leaf REGISTER PIN, eco_root ENDPOINT NET"]
    copied = {}
    count = 0

    def walk(value):
        nonlocal count
        value = netlist.find(value)
        if value in copied:
            return copied[value]
        driver = drivers.get(value)
        if driver is None:
            # an input port of the top
            if "/" in value:
                sys.exit(f"cone_patch: net {value} has no driver")
            copied[value] = f"port:{value}"
            return copied[value]
        name, pin = driver
        master, connections = netlist.cells[name]
        if SEQUENTIAL.match(master):
            register = renamed.get(name, name)
            copied[value] = f"leaf:{register}:{pin}"
            lines.append(f"eco_leaf {{{register}}} {pin}")
            return copied[value]
        count += 1
        number = count
        new_net = f"{arguments.prefix}_net_{number}"
        copied[value] = f"net:{new_net}"
        inputs = []
        for input_pin, input_net in sorted(connections.items()):
            if input_pin in OUTPUT_PINS:
                continue
            inputs += [input_pin, walk(input_net)]
        lines.append(f"eco_cell {master} {arguments.prefix}_cell_{number} {{{pin} net:{new_net} {' '.join(inputs)}}}")
        return copied[value]

    for endpoint in arguments.endpoint:
        if "/" in endpoint and endpoint.rsplit("/", 1)[1] in ("D", "SI", "SE"):
            register, pin = endpoint.rsplit("/", 1)
            register = renamed.get(register, register)
            new = {value: key for key, value in renamed.items()}.get(register, register)
            source = netlist.cells[new][1][pin]
        else:
            source = endpoint
        lines.append(f"eco_root {{{endpoint}}} {walk(source)}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cone_patch: {len(arguments.endpoint)} endpoints, {count} cells to add, written to {arguments.out}")


if __name__ == "__main__":
    main()
