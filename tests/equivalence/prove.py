#!/usr/bin/env python3
"""Sequential equivalence of RTL changes that no output shows, proved with SymbiYosys."""

import argparse
import fcntl
import json
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

LANE_FILES = ["arith_pkg.sv", "lane.sv", "register_file.sv", "accumulator_bank.sv", "nearest_neighbor.sv",
              "fp32_mul.sv", "fp32_add.sv", "lane_frontend.sv", "rsqrt_seed_rom.sv", "fp32_to_fixed.sv",
              "clock_gate.sv"]
TILE_FILES = ["tile.sv"] + LANE_FILES
TILE_DUAL_FILES = ["tile_dual.sv"] + TILE_FILES

RTL = ROOT / "rtl"
# the derivative's copy, made again from the patches by make dual-source before its proofs
DUAL_RTL = ROOT / "build" / "dual" / "source" / "rtl"

# bench model of the kit's clock gate: an enable latch open while CLK is low, and an AND
CLOCK_GATE_MODEL = ROOT / "tests" / "unit" / "ICGx1_ASAP7_75t_R.sv"

# Cycles after rst_n rises in which the tile receives only all-zero control words. The top gives a START
# at the earliest after a STATUS write that clears RESET_SEEN, and both are refused in the first four hclk
# edges (eight clk cycles) after the release (Interface, section Resets at the ports).
QUIET_CYCLES = 8


@dataclass
class Unit:
    top: str
    files: list
    # instances cut out: their outputs become inputs shared by both copies, their inputs are compared
    shared: dict
    # instances whose content the interface leaves unspecified after rst_n: outputs shared as above,
    # inputs compared only once the quiet cycles after a reset are over
    unspecified: dict = field(default_factory=dict)
    # the tile's psum, compared in the cycle a drain word makes it meaningful
    psum: bool = False
    source: Path = RTL
    engine: str = "abc pdr"


# the lane with its arithmetic, front end and accumulators cut out; only the front end stays for the
# change that acts inside it
LANE = Unit("lane", LANE_FILES,
            shared={"u_mul": "fp32_mul", "u_add": "fp32_add", "u_frontend": "lane_frontend",
                    "u_accumulators": "accumulator_bank"},
            unspecified={"u_register_file": "register_file", "u_nearest": "nearest_neighbor"})
LANE_FRONT_END = Unit("lane", LANE_FILES,
                      shared={"u_mul": "fp32_mul", "u_add": "fp32_add", "u_accumulators": "accumulator_bank",
                              "u_register_file": "register_file", "u_nearest": "nearest_neighbor"})
TILE = Unit("tile", TILE_FILES, shared={r"g_lane[0].g_present.u_lane": "lane"}, psum=True)


# Plain PDR does not finish on two lanes within the time-out, so signal correspondence first merges every
# register pair that induction shows equal from the initial state (all but about 30 of 5,945), and PDR
# proves the rest. Only proved equalities are merged, so the reduced model fails an assert exactly when
# the full one does.
DUAL_ENGINE = "abc scorr; pdr"


def dual_lane_cuts(modules):
    return {f"u_tile.g_lane[{lane}].g_present.u_lane.{instance}": module
            for lane in (0, 1) for instance, module in modules.items()}


# tile_dual with both lanes in place and their arithmetic, front ends and storage cut out, as LANE does for one
TILE_DUAL = Unit("tile_dual", TILE_DUAL_FILES,
                 shared=dual_lane_cuts({"u_mul": "fp32_mul", "u_add": "fp32_add", "u_frontend": "lane_frontend",
                                        "u_accumulators": "accumulator_bank"}),
                 unspecified=dual_lane_cuts({"u_register_file": "register_file", "u_nearest": "nearest_neighbor"}),
                 psum=True, source=DUAL_RTL, engine=DUAL_ENGINE)
# the same with the accumulators and flags also unspecified after rst_n, for changes that act on them
TILE_DUAL_ACCUMULATORS = Unit("tile_dual", TILE_DUAL_FILES,
                              shared=dual_lane_cuts({"u_mul": "fp32_mul", "u_add": "fp32_add",
                                                     "u_frontend": "lane_frontend"}),
                              unspecified=dual_lane_cuts({"u_register_file": "register_file",
                                                          "u_nearest": "nearest_neighbor",
                                                          "u_accumulators": "accumulator_bank"}),
                              psum=True, source=DUAL_RTL, engine=DUAL_ENGINE)


@dataclass
class Proof:
    name: str
    unit: Unit
    file: str
    original: str
    changed: str
    after_reset: bool
    equivalent: bool
    about: str
    quiet: int = QUIET_CYCLES


# A reset proof compares the two copies from QUIET_CYCLES after every rise of rst_n on, with the register
# file and the nearest-neighbour word cut out. What a change writes into them during a reset or in the quiet
# cycles therefore passes as their unspecified content after rst_n, and everything it does later must match.
PROOFS = [
    Proof("tile_90", LANE, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 0) write_enable_pipe[s] <= 1'b0;\n",
          True, True, "write-back enable, stage 0, keeps its value through rst_n"),
    Proof("tile_94", LANE, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 1) write_enable_pipe[s] <= 1'b0;\n",
          True, True, "write-back enable, stage 1, keeps its value through rst_n"),
    Proof("tile_95", LANE, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 4) write_enable_pipe[s] <= 1'b0;\n",
          True, True, "write-back enable, stage 4, keeps its value through rst_n"),
    Proof("tile_105", LANE, "lane.sv",
          "        nn_pipe[s] <= 1'b0;\n",
          "        if (s != 0) nn_pipe[s] <= 1'b0;\n",
          True, True, "nearest-neighbour enable, stage 0, keeps its value through rst_n"),
    Proof("tile_107", TILE, "tile.sv",
          "        drain_pipe[s] <= 2'd0;\n",
          "        if (s != 0) drain_pipe[s] <= 2'd0;\n",
          True, True, "drain code keeps its value through rst_n"),
    Proof("top_92", LANE_FRONT_END, "lane.sv",
          "  assign frontend_load = (fe >= 3'd1) && (fe <= 3'd4);\n",
          "  assign frontend_load = 1'b1 && (fe <= 3'd4);\n",
          False, True, "front-end operand register also loads on words without a front-end op"),

    # changes that the same harnesses must find
    Proof("tile_90_short_quiet", LANE, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 0) write_enable_pipe[s] <= 1'b0;\n",
          True, False, "mutant 90 compared from the fourth cycle after rst_n, before its write has landed",
          quiet=4),
    Proof("lane_product_writes_lost", LANE, "lane.sv",
          "      write_enable_pipe[0] <= mul_we || add_we;\n",
          "      write_enable_pipe[0] <= add_we;\n",
          True, False, "product write-backs dropped"),
    Proof("tile_sum_drains_lost", TILE, "tile.sv",
          "      drain_pipe[0] <= drain;\n",
          "      drain_pipe[0] <= {drain[1], 1'b0};\n",
          True, False, "sum drains load no psum"),
    Proof("front_end_seed_not_loaded", LANE_FRONT_END, "lane.sv",
          "  assign frontend_load = (fe >= 3'd1) && (fe <= 3'd4);\n",
          "  assign frontend_load = (fe >= 3'd1) && (fe <= 3'd3);\n",
          False, False, "seed op reads a stale operand"),

    # Dual-lane derivative
    # Sign-off mutates one lane of one tile, so each change here is limited to that lane by its LANE parameter.
    Proof("forcepipe_dual_26", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 3 || LANE != 0) write_enable_pipe[s] <= 1'b0;\n",
          True, True, "lane 0 write-back enable, stage 3, keeps its value through rst_n (its reset moved to stage 2)"),
    Proof("forcepipe_dual_28", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 1 || LANE != 1) write_enable_pipe[s] <= 1'b0;\n",
          True, True, "lane 1 write-back enable, stage 1, keeps its value through rst_n (its reset moved to stage 0)"),
    Proof("tile_dual_90", TILE_DUAL_ACCUMULATORS, "lane.sv",
          "        clear_pipe[s] <= 1'b0;\n",
          "        if (s != 0 || LANE != 0) clear_pipe[s] <= 1'b0;\n",
          True, True, "lane 0 clear keeps its value through rst_n"),

    # changes that the derivative's harnesses must find
    Proof("forcepipe_dual_26_short_quiet", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 3 || LANE != 0) write_enable_pipe[s] <= 1'b0;\n",
          True, False, "mutant 26 compared from the first cycle after rst_n, when its write lands", quiet=1),
    Proof("forcepipe_dual_28_short_quiet", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= 1'b0;\n",
          "        if (s != 1 || LANE != 1) write_enable_pipe[s] <= 1'b0;\n",
          True, False, "mutant 28 compared from the third cycle after rst_n, when its write lands", quiet=3),
    Proof("tile_dual_90_accumulators_compared", TILE_DUAL, "lane.sv",
          "        clear_pipe[s] <= 1'b0;\n",
          "        if (s != 0 || LANE != 0) clear_pipe[s] <= 1'b0;\n",
          True, False, "mutant 90 with the accumulator inputs compared through rst_n"),
    Proof("lane_0_stage_3_writes_lost", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= write_enable_pipe[s-1];\n",
          "        write_enable_pipe[s] <= write_enable_pipe[s-1] && (s != 3 || LANE != 0);\n",
          True, False, "lane 0 write-backs dropped at stage 3"),
    Proof("lane_1_stage_1_writes_lost", TILE_DUAL, "lane.sv",
          "        write_enable_pipe[s] <= write_enable_pipe[s-1];\n",
          "        write_enable_pipe[s] <= write_enable_pipe[s-1] && (s != 1 || LANE != 1);\n",
          True, False, "lane 1 write-backs dropped at stage 1"),
    Proof("lane_0_clear_lost", TILE_DUAL_ACCUMULATORS, "lane.sv",
          "      clear_pipe[0] <= clear;\n",
          "      clear_pipe[0] <= clear && LANE != 0;\n",
          True, False, "lane 0 accumulators and nearest neighbour never cleared"),
]


class ProofError(Exception):
    pass


def mutated_copy(proof, folder):
    """Copies the unit's RTL and applies the change to the copy."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in proof.unit.files:
        shutil.copy(proof.unit.source / name, folder / name)
    target = folder / proof.file
    text = target.read_text()
    if text.count(proof.original) != 1:
        raise ProofError(f"{proof.name}: the line to change is found {text.count(proof.original)} times in "
                         f"{(proof.unit.source / proof.file).relative_to(ROOT)}, not once")
    target.write_text(text.replace(proof.original, proof.changed))


def read_unit(unit, files, label):
    cut = {**unit.shared, **unit.unspecified}
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in sorted(set(cut.values())))
    # brackets are character classes in a selection, so each stands as a one-character wildcard
    instances = " ".join(f"{label}/" + re.sub(r"[][]", "?", name) for name in cut)
    sources = " ".join(str(path) for path in files + [CLOCK_GATE_MODEL])
    return (f"read_slang {sources} --top {unit.top} {blackboxes}\n"
            f"hierarchy -top {unit.top}\n"
            f"rename {unit.top} {label}\n"
            f"expose -evert {instances}\n"
            f"hierarchy -top {label}\n"
            f"design -save {label}\n"
            f"design -reset\n")


def build_units(proof, folder):
    """Writes both copies with their cut instances turned into ports, and returns the ports."""
    gate = folder / "gate_rtl"
    mutated_copy(proof, gate)
    gold_files = [proof.unit.source / name for name in proof.unit.files]
    gate_files = [gate / name for name in proof.unit.files]
    script = (read_unit(proof.unit, gold_files, "gold_unit") + read_unit(proof.unit, gate_files, "gate_unit")
              + "design -copy-from gold_unit gold_unit\n"
              + "design -copy-from gate_unit gate_unit\n"
              + "write_rtlil units.il\n"
              + "select gold_unit\n"
              + "write_json -selected ports.json\n")
    (folder / "units.ys").write_text(script)
    done = subprocess.run(["yosys", "-q", "-l", "units.log", "units.ys"], cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        raise ProofError(f"{proof.name}: yosys could not read the units, see {folder / 'units.log'}")
    module = json.loads((folder / "ports.json").read_text())["modules"]["gold_unit"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

    # an instance that was renamed in the RTL would stay uncut without an error from yosys
    for instance in {**proof.unit.shared, **proof.unit.unspecified}:
        if not any(name.startswith(instance + ".") for name in ports):
            raise ProofError(f"{proof.name}: instance {instance} of {proof.unit.top} was not cut out")
    return ports


def identifier(name):
    return "p_" + re.sub(r"[^A-Za-z0-9]", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def harness(proof, ports):
    """A harness that drives both copies with one set of inputs and compares what the interface defines."""
    unit = proof.unit
    unspecified = tuple(f"{name}." for name in unit.unspecified)
    quiet = proof.quiet if proof.after_reset else 0
    lines = ["module equivalence_harness ("]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name != "clk"]
    lines.append(",\n".join(f"  input [{ports[name][1] - 1}:0] {identifier(name)}" for name in inputs))
    lines.append(");")
    lines.append("")
    lines.append("  reg clk = 1'b0;")
    lines.append("  always @($global_clock) clk <= !clk;")
    lines.append("")
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    for copy in ("gold", "gate"):
        for name in outputs:
            lines.append(f"  wire [{ports[name][1] - 1}:0] {copy}_{identifier(name)[2:]};")
        connections = [f"    .clk(clk)"]
        connections += [f"    .{escaped(name)}({identifier(name)})" for name in inputs]
        connections += [f"    .{escaped(name)}({copy}_{identifier(name)[2:]})" for name in outputs]
        lines.append(f"  {copy}_unit {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # cycles since rst_n was last low, up to the quiet cycles
    reset = identifier("rst_n")
    lines.append("  reg [3:0] since_reset = 4'd0;")
    lines.append("  always @(posedge clk)")
    lines.append(f"    if (!{reset}) since_reset <= 4'd0;")
    lines.append(f"    else if (since_reset != 4'd{quiet}) since_reset <= since_reset + 4'd1;")
    lines.append(f"  wire settled = {reset} && since_reset == 4'd{quiet};" if quiet else "  wire settled = 1'b1;")
    lines.append("")

    # a drain word at the tile port makes psum meaningful three cycles later
    if unit.psum:
        ucode = identifier("ucode")
        lines.append("  reg [2:0] drained = 3'd0;")
        lines.append("  always @(posedge clk)")
        lines.append(f"    drained <= {{drained[1:0], {ucode}[55:54] != 2'd0}} & {{3{{{reset}}}}};")
        lines.append("")

    lines.append("  always @* begin")
    for name in inputs:
        if name in ("scan_en", "test_mode", "scan_in"):
            lines.append(f"    assume({identifier(name)} == 0);")
    if quiet:
        lines.append(f"    if (since_reset != 4'd{quiet}) assume({identifier('ucode')} == 64'd0);")
    for name in outputs:
        pair = f"gold_{identifier(name)[2:]} == gate_{identifier(name)[2:]}"
        if name == "psum":
            lines.append(f"    if (settled && drained[2]) assert({pair});")
        elif name.startswith(unspecified):
            lines.append(f"    if (settled) assert({pair});")
        else:
            lines.append(f"    assert({pair});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


SBY = """[options]
mode prove
multiclock on
timeout {timeout}

[engines]
{engine}

[script]
read_rtlil units.il
read_verilog -formal harness.sv
prep -flatten -top equivalence_harness
memory
opt_clean
setundef -zero -init
check -assert

[files]
{folder}/units.il
{folder}/harness.sv
"""


DUAL_SOURCE_MADE = False


def make_dual_source():
    """Makes the derivative's copy from its patches once in this process, so a proof never reads a stale one."""
    global DUAL_SOURCE_MADE
    if DUAL_SOURCE_MADE:
        return

    # Two runs of this script side by side would build the copy's staging folder at the same time and break
    # it, so they take turns under a lock on this file.
    with open(__file__) as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        done = subprocess.run(["make", "--no-print-directory", "dual-source"], cwd=ROOT, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        raise ProofError(f"make dual-source failed:\n{done.stdout}")
    DUAL_SOURCE_MADE = True


def run(proof, out, timeout):
    """Returns 'proved', 'differs' or the reason that the proof did not decide."""
    if proof.unit.source == DUAL_RTL:
        make_dual_source()
    folder = out.resolve() / proof.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    ports = build_units(proof, folder)
    (folder / "harness.sv").write_text(harness(proof, ports))
    (folder / "proof.sby").write_text(SBY.format(timeout=timeout, folder=folder, engine=proof.unit.engine))
    done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    (folder / "sby.log").write_text(done.stdout)
    status = folder / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if verdict == "PASS":
        return "proved"
    if verdict == "FAIL" and re.search(r"Assert failed|Property ASSERT .* failed|counterexample", done.stdout,
                                       re.I):
        return "differs"
    return f"undecided ({verdict}), see {folder / 'sby.log'}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "equivalence")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one proof")
    args = parser.parse_args(argv)

    unknown = set(args.names) - {proof.name for proof in PROOFS}
    if unknown:
        print(f"unknown proof {', '.join(sorted(unknown))}; known: " + ", ".join(proof.name for proof in PROOFS))
        return 1
    chosen = [proof for proof in PROOFS if not args.names or proof.name in args.names]
    wrong = 0
    for proof in chosen:
        start = time.monotonic()
        try:
            outcome = run(proof, args.out, args.timeout)
        except ProofError as problem:
            outcome = f"not run: {problem}"
        expected = "proved" if proof.equivalent else "differs"
        good = outcome == expected
        wrong += not good
        print(f"{'PASS' if good else 'FAIL'} {proof.name} ({time.monotonic() - start:.0f} s): {outcome}, "
              f"expected {expected}; {proof.about}")
    print(f"{len(chosen) - wrong} as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
