import glob
import os
import re
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import asm  # noqa: E402
from model import forcepipe_model as fm  # noqa: E402
from model import schedule  # noqa: E402
from model import ucode_sim  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
KERNEL = os.path.join(ROOT, "microcode", "kernel.s")
KERNEL_DUAL = os.path.join(ROOT, "microcode", "kernel_dual.s")
KERNELS = {1: KERNEL, 2: KERNEL_DUAL}
CASES = os.path.join(ROOT, "tests", "cases")


def read(path):
    with open(path) as handle:
        return handle.read()


# shipped kernels

@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_shipped_kernel_is_accepted(lanes):
    program = asm.assemble(read(KERNELS[lanes]))
    assert program.lanes == lanes
    assert len(program.body) == 48
    # clear, three i-loads per lane and the parameter word
    assert program.loop_start == 3 * lanes + 2
    assert sum(1 for w in program.epilogue if w.drain) == 8 * lanes + 1
    assert program.loop_extra == 2
    assert asm.register_count(program) <= asm.REGISTERS
    body_loads = [w.load for w in program.body if w.load]
    assert sorted(body_loads) == ["j0", "j1", "j2"]
    muls = sum(1 for w in program.body if w.mul)
    adds = sum(1 for w in program.body if w.add)
    assert muls == 27
    assert adds >= 13


def test_kernel_source_is_what_the_scheduler_writes():
    nodes, times, registers = schedule.find_schedule()
    assert schedule.emit(nodes, times, registers) == read(KERNEL)


@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_kernel_sources_at_both_lane_counts(lanes, tmp_path):
    nodes, times, registers = schedule.find_schedule()
    assert schedule.emit(nodes, times, registers, lanes) == read(KERNELS[lanes])
    output = tmp_path / "kernel.s"
    assert schedule.main(["--lanes", str(lanes), "-o", str(output)]) == 0
    assert output.read_text() == read(KERNELS[lanes])


def test_two_lane_kernel_adds_lane_1_around_the_same_body():
    one = asm.parse(read(KERNEL))
    two = asm.parse(read(KERNEL_DUAL))
    assert [asm.encode_word(w) for w in two.body] == [asm.encode_word(w) for w in one.body]
    assert two.loop_extra == one.loop_extra
    assert [w.load for w in two.prologue] == ["i0.0", "i0.1", "i0.2", "i1.0", "i1.1", "i1.2", "param", None]
    assert two.prologue[-1].clear
    # same gap before the first drain, then lane 1's eight items ahead of the flag word
    gap = next(n for n, w in enumerate(one.epilogue) if w.drain)
    assert next(n for n, w in enumerate(two.epilogue) if w.drain) == gap
    drains = [(w.drain, w.dsel) for w in two.epilogue if w.drain]
    assert drains[:8] == [(w.drain, w.dsel) for w in one.epilogue if w.drain][:8]
    assert drains[8:16] == [("sum", 8 + item) for item in range(7)] + [("min", 15)]
    assert drains[16] == ("or", 0) and two.epilogue[-1].last


@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_generated_images_are_current(lanes, tmp_path):
    source = KERNELS[lanes]
    base = os.path.splitext(source)[0]
    program = asm.assemble(read(source))
    hex_path = tmp_path / "kernel.hex"
    prog_path = tmp_path / "kernel.prog"
    asm.write_outputs(program, os.path.relpath(source, ROOT), hex_path, prog_path)
    assert hex_path.read_text() == read(base + ".hex")
    assert prog_path.read_text() == read(base + ".prog")


@pytest.mark.parametrize("lanes", sorted(KERNELS))
def test_image_format(lanes):
    source = KERNELS[lanes]
    base = os.path.splitext(source)[0]
    lines = read(base + ".hex").splitlines()
    assert lines[0].startswith("//") and "model/asm.py" in lines[0]
    assert os.path.relpath(source, ROOT) in lines[0]
    assert len(lines) == 257
    assert all(re.fullmatch(r"[0-9a-f]{16}", line) for line in lines[1:])
    prog_lines = read(base + ".prog").splitlines()
    assert prog_lines[0].startswith("//") and "model/asm.py" in prog_lines[0]
    words = [line for line in prog_lines if not line.startswith("//")]
    assert len(words) == 1 and re.fullmatch(r"[0-9a-f]{8}", words[0])
    prog = int(words[0], 16)
    program = asm.parse(read(source))
    assert prog & 0xFF == program.loop_start
    assert (prog >> 8) & 0xFF == program.loop_end
    assert (prog >> 16) & 0xFF == len(program.words) - 1
    assert (prog >> 24) & 0xF == program.loop_extra
    assert prog >> 28 == 0
    assert all(int(line, 16) == 0 for line in lines[1 + len(program.words):])


def test_command_line(capsys):
    assert asm.main(["--check", KERNEL]) == 0
    assert asm.main(["--check", os.path.join(CASES, "bad_schedule_wrong_age.s")]) == 1
    assert "rejected" in capsys.readouterr().err
    assert asm.main(["--check", KERNEL_DUAL]) == 0
    assert "2 lane(s), 79 words" in capsys.readouterr().out


# lane count of an image

def test_lanes_directive_defaults_to_one():
    plain = asm.parse(read(KERNEL))
    marked = asm.parse(read(KERNEL).replace(".loop_extra 2", ".loop_extra 2\n.lanes 1"))
    assert plain.lanes == marked.lanes == 1
    assert [asm.encode_word(w) for w in plain.words] == [asm.encode_word(w) for w in marked.words]


@pytest.mark.parametrize("value", ["0", "3", "4", "two", "", "2 2", "-1"])
def test_lanes_directive_takes_one_or_two(value):
    text = read(KERNEL_DUAL).replace(".lanes 2", f".lanes {value}".strip())
    with pytest.raises(asm.AsmError, match="unknown directive"):
        asm.parse(text)


@pytest.mark.parametrize("before", ["load i0.1", "clear", ".loop", "drain sum 1.0"])
def test_lanes_directive_after_the_first_word_is_refused(before):
    lines = read(KERNEL_DUAL).splitlines()
    lines.remove(".lanes 2")
    lines.insert(lines.index(before), ".lanes 2")
    with pytest.raises(asm.AsmError, match="must come before the first word"):
        asm.parse("\n".join(lines) + "\n")


def test_lane_1_drain_is_refused_in_a_one_lane_image():
    # the released kernel with its nearest-neighbour drain pointed at lane 1
    text = read(KERNEL).replace("drain min 0.7", "drain min 1.7")
    with pytest.raises(asm.AsmError, match=r"line \d+: drain item 1.7 out of range"):
        asm.parse(text)
    with pytest.raises(asm.AsmError, match="out of range"):
        asm.parse_word("drain sum 1.0", 1, lanes=1)
    assert asm.encode_word(asm.parse_word("drain sum 1.0", 1, lanes=2)) == (1 << 54) | (8 << 56)


def test_one_lane_kernel_declared_two_lane_is_refused():
    text = read(KERNEL).replace(".loop_extra 2", ".loop_extra 2\n.lanes 2")
    with pytest.raises(asm.AsmError) as error:
        asm.assemble(text)
    message = str(error.value)
    assert "the result order needs" in message
    assert re.search(r"front end [xyz] before the i-position is loaded", message), message
    assert re.search(r"reads i\.v[xyz] before it is loaded", message), message


# bad schedules

BAD = {
    "read_5_words": r"reads r20 5 words after its write-back was issued \(needs 6\)",
    "loop_head": r"iteration \d+ body word 1\): reads r19 5 words after its write-back",
    "two_writebacks": r"two write-backs in one word",
    "wrong_age": r"ax update has age 0, but its operands are of the record of age 1",
    "front_end_window": r"reads the front-end result 3 words after the front-end op",
    "clobber": r"ay receives ax instead of its own product",
    "two_records": r"loads j-record word 0 2 times, it must read one record",
    "early_drain": r"drain 2 words after an accumulator update \(needs 8\)",
    "loop_extra": r"ax is updated 0 times \(loop_extra 1\)",
    "read_ports": r"reads 4 registers, the file has two read ports",
    "dual_missing_load": r"pass 0 iteration 0 body word \d+\): reads i\.vz before it is loaded",
    "dual_late_load": r"pass 0 iteration 0 body word 1\): front end y before the i-position is loaded",
    "dual_drain_order": r"the epilogue drains \[\('sum', 8\), .*the result order needs \[\('sum', 0\)",
    "dual_without_lanes": r"line \d+: drain item 1\.0 out of range",
}


def test_every_bad_case_has_an_expectation():
    found = sorted(os.path.basename(p)[len("bad_schedule_"):-2]
                   for p in glob.glob(os.path.join(CASES, "bad_schedule_*.s")))
    assert found == sorted(BAD)


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_schedule_is_rejected(name):
    text = read(os.path.join(CASES, f"bad_schedule_{name}.s"))
    with pytest.raises(asm.AsmError) as error:
        asm.assemble(text)
    assert re.search(BAD[name], str(error.value)), str(error.value)


# encoding

def encode(text):
    return asm.encode_word(asm.parse_word(text, 1))


def test_encoding_of_fields(monkeypatch):
    assert encode("nop") == 0
    assert encode("mul r5 = r3 * fe acc jx age 2") == (
        3 | (2 << 14) | (1 << 27) | (5 << 28) | (4 << 39) | (2 << 42))
    assert encode("add r31 = r7 - r9 nn age 3") == (
        7 | (9 << 5) | (0 << 18) | (1 << 22) | (1 << 26) | (1 << 33) | (31 << 34) | (1 << 44) | (3 << 45))
    assert encode("fe seed r12 ; mul r1 = r4 * r12") == (
        12 | (4 << 5) | (1 << 10) | (0 << 14) | (1 << 27) | (1 << 28) | (4 << 47))
    assert encode("add r2 = j.vz - i.vz") == (5 << 18) | (9 << 22) | (1 << 26) | (1 << 33) | (2 << 34)
    assert encode("mul r0 = j.m * eps2") == (6 << 10) | (10 << 14) | (1 << 27)
    assert encode("add r3 = 0.5 + 1.5 ; mul r0 * 3.0 acc pot age 0") == (
        (11 << 18) | (12 << 22) | (1 << 33) | (3 << 34) | (0 << 10) | (13 << 14) | (7 << 39))
    assert encode("add r3 = -0.0 + 1.0") == (14 << 18) | (15 << 22) | (1 << 33) | (3 << 34)
    assert encode("fe x ; load j0") == (1 << 47) | (1 << 50)
    assert encode("fe z ; load i1.2") == (3 << 47) | (14 << 50)
    assert encode("load param ; clear") == (7 << 50) | (1 << 60)
    assert encode("drain sum 0.3") == (1 << 54) | (3 << 56)
    assert encode("drain or ; last") == (3 << 54) | (1 << 61)

    # lane 1 items exist in the control word but only in a two-lane build
    monkeypatch.setattr(asm, "LANES", 1)
    with pytest.raises(asm.AsmError, match="out of range"):
        encode("drain min 1.7")
    monkeypatch.setattr(asm, "LANES", 2)
    assert encode("drain min 1.7") == (2 << 54) | (15 << 56)


@pytest.mark.parametrize("text, message", [
    ("mul r32 = r1 * r2", "bad register"),
    ("mul r1 = r2 + r3", "needs '\\*'"),
    ("add r1 = r2 * r3", "needs '\\+' or '-'"),
    ("mul r1 * r2", "has no effect"),
    ("mul r1 = r2 * r3 acc ax age 4", "beyond the record history"),
    ("mul r1 = r2 * r3 acc vx age 0", "bad accumulate"),
    ("load j3", "bad load"),
    ("fe w", "bad front-end"),
    ("fe seed", "seed needs one register"),
    ("drain sum 2.0", "out of range"),
    ("jump 5", "cannot parse"),
    ("mul r1 = r2 * r3 ; mul r4 = r5 * r6", "two mul slots"),
    ("mul r1 = r2 * r3 ; add r5 + -0.0 nn age 0", "reads 3 registers"),
    ("fe seed r1 ; mul r2 = r3 * r4", "reads 3 registers"),
])
def test_bad_words_are_refused(text, message):
    with pytest.raises(asm.AsmError, match=message):
        asm.parse_word(text, 1)


def test_seed_register_goes_to_port_a():
    word = asm.parse_word("mul r1 = r4 * r9 ; fe seed r9", 1)
    assert word.ports == ["r9", "r4"]
    assert asm.encode_word(word) & 0x3FF == 9 | (4 << 5)


def test_program_structure_is_checked():
    body = "\n".join(["nop"] * 47)
    with pytest.raises(asm.AsmError, match="has 47 words"):
        asm.parse(f".loop_extra 0\n.loop\n{body}\n.end_loop\n")
    with pytest.raises(asm.AsmError, match="no .loop"):
        asm.parse(".loop_extra 0\nnop\n")
    with pytest.raises(asm.AsmError, match="loop_extra"):
        asm.parse(".loop\n" + "nop\n" * 48 + ".end_loop\n")


def test_clear_with_an_op_in_flight_is_refused():
    # clear first in the prologue and a one-word epilogue, so the next pass
    # clears while the last accumulate of this one is still in flight
    lines = read(KERNEL).splitlines()
    lines.remove("clear")
    lines.insert(lines.index("load i0.0"), "clear")
    end = lines.index(".end_loop")
    text = "\n".join(lines[:end + 1] + ["drain or ; last"]) + "\n"
    with pytest.raises(asm.AsmError, match="clear while the op of line"):
        asm.assemble(text)


def one_bubble_kernel():
    """Two write-backs of r5 at the end of the body and a read of r5 three words into the next iteration."""
    body = ["nop"] * 48
    body[0] = "load j0"
    body[1] = "load j1"
    body[2] = "load j2"
    body[3] = "add r6 = r5 + -0.0"
    body[46] = "add r5 = eps2 + -0.0"
    body[47] = "add r5 = 0.5 + -0.0"
    drains = [f"drain sum 0.{item}" for item in range(7)] + ["drain min 0.7", "drain or ; last"]
    lines = [".loop_extra 0", "load i0.0", "load i0.1", "load i0.2", "load param", "clear", ".loop"]
    lines += body + [".end_loop"] + ["nop"] * 6 + drains
    return "\n".join(lines) + "\n"


def r6_after_two_iterations(text, bubbles):
    program = asm.parse(text)
    words = [asm.encode_word(w) for w in program.words]
    tile = ucode_sim.Tile(1)
    eps2 = 0x3E800000
    for n in range(program.loop_start):
        tile.step(words[n], fm.param_word(eps2, (0, 0, 0)) if program.words[n].load == "param" else 0)
    for _ in range(2):
        for _ in range(bubbles):
            tile.step(0)
        for n in range(program.loop_start, program.loop_end + 1):
            tile.step(words[n])
    for _ in range(8):
        tile.step(0)
    return tile.lanes[0].regs[6]


def test_result_of_exactly_one_bubble_is_rejected():
    # With no bubble the read of word 3 comes before both write-backs, with one it sees the first (eps2),
    # and with two or more the second (0.5), so only exactly one bubble gives eps2.
    text = one_bubble_kernel()
    seen = [r6_after_two_iterations(text, bubbles) for bubbles in range(4)]
    assert seen == [0, 0x3E800000, 0x3F000000, 0x3F000000]
    with pytest.raises(asm.AsmError) as error:
        asm.assemble(text)
    assert re.search(r"line 11 \(pass \d+ iteration [1-9]\d* body word 3\): reads r5 4 words after its write-back",
                     str(error.value)), str(error.value)
