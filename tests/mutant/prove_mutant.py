#!/usr/bin/env python3
# ==============================================================================
# prove_mutant.py
# Proves a scheduler mutant equal at the ports
# ==============================================================================
"""Prove that a mutant of the scheduler's context read enable changes no port.

The read enable and the read data of the context macro may differ between
the copies, so the induction holds them by invariants instead of equality:
where a register samples the read data, both copies read two cycles before
and got the same word. Both clocks are free, which covers the gated engine
clock. Exit status: 0 proven equal, 1 a counterexample, 2 undecided or not
run.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACROS = ROOT / "tests" / "mutant" / "abstract_macros.v"
LIBRARY_RTL = ["rtl/imp_sram_1rw.sv", "rtl/imp_sram_2p.sv", "rtl/imp_pool.sv"]
TOP = "imp_scheduler"

# Macro inputs that the copies share: the word at the address read, and the
# calendar and rate macros' output without a read, whose pins are proven
# equal. The context macro's output without a read is free in each copy.
SHARED_WIRES = "w:*.stored_word w:u_calendar.*.unknown_word w:u_rate.*.unknown_word"

# Every input pin of the macros is compared, which keeps the registers that
# drive the write pins although the models read no data
MACRO_PINS = "w:*.u_macro.*_in"

READ_ENABLE = "context_read_enable"
READ_ENABLE_PIN = "u_context.u_macro.ren_in"
READ_DATA = "u_context.u_macro.rdata_out"

# Encodings of imp_scheduler: TABLE_READ_WAIT, TABLE_READ_DATA, TABLE_CONTEXT
TABLE_READ_WAIT = "3'd2"
TABLE_READ_DATA = "3'd3"
TABLE_CONTEXT = "2'd2"

PROVE_DEPTH = 3
COVER_DEPTH = 16
TIME_LIMIT_S = 900


def escape(name):
    return "\\" + name + " "


def fail(message, status=2):
    print(f"prove_mutant: {message}")
    sys.exit(status)


def mutate(source, line, old, new, target):
    lines = source.read_text().split("\n")
    if not 1 <= line <= len(lines):
        fail(f"{source} has no line {line}")
    if lines[line - 1].count(old) != 1:
        fail(f"{source}:{line} does not hold '{old}' exactly once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    target.write_text("\n".join(lines))
    return lines[line - 1].strip()


def yosys_load(copy_name, source):
    files = " ".join(str(ROOT / name) for name in LIBRARY_RTL)
    return f"""
read_slang --top {TOP} {files} {source} {MACROS}
hierarchy -top {TOP}
proc
flatten
setundef -anyseq
expose -input {SHARED_WIRES}
expose {MACRO_PINS}
setundef -undriven -anyseq
memory -nomap
memory_map
opt -keepdc -fast
setundef -anyseq
opt_clean
expose -dff
rename {TOP} {copy_name}
design -stash {copy_name}
"""


def constant_bits(module, port):
    return sum(1 for bit in module["ports"][port]["bits"] if not isinstance(bit, int))


def driven_bits(module, port):
    driven = set()
    for cell in module["cells"].values():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                driven.update(bit for bit in cell["connections"][pin] if isinstance(bit, int))
    return [index for index, bit in enumerate(module["ports"][port]["bits"])
            if isinstance(bit, int) and bit in driven]


def write_harness(ports_file, harness_file):
    modules = json.loads(ports_file.read_text())["modules"]
    gold, gate = modules["gold"], modules["gate"]
    if set(gold["ports"]) != set(gate["ports"]):
        fail("the copies have different ports")
    ports = gold["ports"]
    for name in ("rate_issued", "rate_arrived", "table_state", "table_kind", READ_ENABLE,
                 READ_ENABLE_PIN, READ_DATA):
        if name not in ports:
            fail(f"no register {name} in the scheduler")

    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    width = {name: len(port["bits"]) for name, port in ports.items()}
    left_out = {}
    compared = []
    for name in outputs:
        bits = driven_bits(gold, name)
        if bits != driven_bits(gate, name):
            fail(f"the copies drive different bits of {name}")
        constants = constant_bits(gold, name)
        if constants != constant_bits(gate, name):
            fail(f"the copies tie different bits of {name}")
        if len(bits) < width[name]:
            left_out[name] = (constants, width[name] - len(bits) - constants)
        if bits:
            compared.append((name, bits))

    def side(copy, name, bits=None):
        signal = escape(f"{copy}.{name}")
        if bits is None or len(bits) == width[name]:
            return signal
        return "{" + ", ".join(f"{signal}[{index}]" for index in reversed(bits)) + "}"

    def equal(name, bits=None):
        return f"{side('gold', name, bits)} == {side('gate', name, bits)}"

    both_read = f"{side('gold', READ_ENABLE)} && {side('gate', READ_ENABLE)}"
    same_word = equal(READ_DATA)
    state = side("gold", "table_state")
    kind = side("gold", "table_kind")
    invariants = [
        f"!{side('gold', 'rate_issued')} || ({both_read})",
        f"!({state} == {TABLE_READ_WAIT} && {kind} == {TABLE_CONTEXT}) || ({both_read})",
        f"!{side('gold', 'rate_arrived')} || ({same_word})",
        f"!({state} == {TABLE_READ_DATA} && {kind} == {TABLE_CONTEXT}) || ({same_word})",
    ]
    covers = [
        f"{side('gate', READ_ENABLE)} && !{side('gold', READ_ENABLE)}",
        f"{side('gold', 'tbl_ack')} && {kind} == {TABLE_CONTEXT} && !{side('gold', 'table_write')}",
        f"{side('gold', 'rate_arrived')}",
    ]

    text = ["module mutant_harness ("]
    text.append(",\n".join(f"  input [{width[name] - 1}:0] {escape(name)}" for name in inputs))
    text.append(");")
    for name in outputs:
        text.append(f"  wire [{width[name] - 1}:0] {side('gold', name)}, {side('gate', name)};")
    for copy in ("gold", "gate"):
        connections = [f"    .{escape(name)}({escape(name)})" for name in inputs]
        connections += [f"    .{escape(name)}({side(copy, name)})" for name in outputs]
        text.append(f"  {copy} {copy}_copy (\n" + ",\n".join(connections) + "\n  );")
    text.append("  always @* begin")
    text.append("    if ($initstate) begin")
    for name, bits in compared:
        text.append(f"      assume ({equal(name, bits)});")
    for invariant in invariants:
        text.append(f"      assume ({invariant});")
    text.append("    end")
    for name, bits in compared:
        if name not in (READ_ENABLE, READ_ENABLE_PIN, READ_DATA):
            text.append(f"    assert ({equal(name, bits)});")
    for invariant in invariants:
        text.append(f"    assert ({invariant});")
    for cover in covers:
        text.append(f"    cover ({cover});")
    text.append("  end")
    text.append("endmodule")
    harness_file.write_text("\n".join(text) + "\n")
    return len(compared) - 3, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--source", default="rtl/imp_scheduler.sv")
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--old", required=True, help="text of the line to replace")
    parser.add_argument("--new", required=True, help="its replacement")
    parser.add_argument("--work", required=True, help="folder of the run, emptied first")
    options = parser.parse_args()

    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    work = pathlib.Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = ROOT / options.source
    mutant_source = work / "mutant.sv"
    changed = mutate(source, options.line, options.old, options.new, mutant_source)
    print(f"mutant {options.source}:{options.line}: {changed}")

    # Both copies, with every register exposed as an output
    script = yosys_load("gold", source) + yosys_load("gate", mutant_source.resolve()) + """
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
write_rtlil pair.il
write_json -compat-int ports.json
"""
    (work / "pair.ys").write_text(script)
    with open(work / "pair.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "pair.ys"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys exit {status}, see {work / 'pair.log'}")
    registers, left_out = write_harness(work / "ports.json", work / "harness.v")
    print(f"registers and macro pins compared: {registers}, context read enable and read data "
          "held by invariants")
    for name, (constants, undriven) in left_out.items():
        print(f"bits not compared: {name}, {constants} tied to a constant, {undriven} driven by nothing")

    (work / "mutant.sby").write_text(f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {PROVE_DEPTH}
cover: mode cover
cover: depth {COVER_DEPTH}
multiclock on
timeout {TIME_LIMIT_S}

[engines]
smtbmc yices

[script]
read_rtlil pair.il
read_verilog -formal harness.v
prep -top mutant_harness

[files]
pair.il
harness.v
""")
    verdicts = {}
    for task in ("prove", "cover"):
        with open(work / f"{task}.log", "w") as log:
            status = subprocess.run(["sby", "-f", "mutant.sby", task], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        summary = [line for line in (work / f"{task}.log").read_text().split("\n") if "DONE (" in line]
        verdicts[task] = (status, summary[-1].split("DONE ")[-1] if summary else "no verdict")
        print(f"{task}: exit {status}, {verdicts[task][1]}")

    # A counterexample is a trace, while a proof needs its cover points
    prove_status, prove_verdict = verdicts["prove"]
    if prove_status == 2 and "FAIL" in prove_verdict:
        print(f"FAIL mutant/equal: counterexample in {work / 'mutant_prove'}")
        return 1
    if prove_status != 0:
        fail("FAIL mutant/equal: the proof was not decided")
    if verdicts["cover"][0] != 0:
        fail("FAIL mutant/equal: a cover point was not reached, so the proof may be vacuous")
    print("PASS mutant/equal: no port and no register but the read enable and data differ, by induction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
