#!/usr/bin/env python3
# ==============================================================================
# prove_function.py
# Proves a mutant inside one function changes no result
# ==============================================================================
"""Prove that a mutant inside one function of the RTL changes none of its results.

The function is combinational and holds no state, so a mutant that gives the
same result for every input leaves the module unchanged. The script copies
the function from the source twice, once with the mutant, wraps each in a
module and proves the pair equal for every input by SAT. Exit status: 0
proven equal, 1 a counterexample, 2 undecided or not run.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TIME_LIMIT_S = 300

ARGUMENT = re.compile(r"^\s*logic\s*(\[\s*(\d+)\s*:\s*0\s*\])?\s*(\w+)\s*$")
HEADER = re.compile(r"^\s*function\s+automatic\s+logic\s*(\[\s*(\d+)\s*:\s*0\s*\])?\s*(\w+)\s*\((.*)\)\s*;\s*$")


def fail(message, status=2):
    print(f"prove_function: {message}")
    sys.exit(status)


def function_text(lines, name):
    starts = [index for index, line in enumerate(lines)
              if HEADER.match(line) and HEADER.match(line).group(3) == name]
    if len(starts) != 1:
        fail(f"function {name} found {len(starts)} times, not once")
    start = starts[0]
    for end in range(start + 1, len(lines)):
        if lines[end].strip() == "endfunction":
            return start, end
        if lines[end].lstrip().startswith("function"):
            break
    fail(f"function {name} has no endfunction")


def wrapper(module, header, body):
    match = HEADER.match(header)
    width = int(match.group(2)) + 1 if match.group(1) else 1
    ports = []
    names = []
    for argument in match.group(4).split(","):
        parsed = ARGUMENT.match(argument)
        if not parsed:
            fail(f"argument '{argument.strip()}' is not a plain logic vector")
        bits = int(parsed.group(2)) + 1 if parsed.group(1) else 1
        ports.append(f"  input  logic [{bits - 1}:0] {parsed.group(3)}")
        names.append(parsed.group(3))
    ports.append(f"  output logic [{width - 1}:0] result")
    text = [f"module {module} ("]
    text.append(",\n".join(ports))
    text.append(");")
    text.extend(body)
    text.append(f"  assign result = {match.group(3)}({', '.join(names)});")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--function", required=True)
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--old", required=True, help="text of the line to replace")
    parser.add_argument("--new", required=True, help="its replacement")
    parser.add_argument("--work", required=True, help="folder of the run, emptied first")
    options = parser.parse_args()

    if shutil.which("yosys") is None:
        fail("missing tool yosys")

    work = pathlib.Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines = (ROOT / options.source).read_text().split("\n")
    start, end = function_text(lines, options.function)
    if not start < options.line - 1 < end:
        fail(f"line {options.line} lies outside function {options.function}")
    original = lines[start:end + 1]
    mutant = list(original)
    index = options.line - 1 - start
    if mutant[index].count(options.old) != 1:
        fail(f"{options.source}:{options.line} does not hold '{options.old}' exactly once")
    mutant[index] = mutant[index].replace(options.old, options.new)
    print(f"mutant {options.source}:{options.line}: {mutant[index].strip()}")

    (work / "pair.sv").write_text(wrapper("gold", lines[start], original)
                                  + wrapper("gate", lines[start], mutant))
    (work / "prove.ys").write_text("""read_slang pair.sv --top gold --top gate
proc
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs -show-outputs miter
""")
    try:
        with open(work / "prove.log", "w") as log:
            status = subprocess.run(["yosys", "-s", "prove.ys"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"FAIL function/equal: no verdict within {TIME_LIMIT_S} s")
    log = (work / "prove.log").read_text()
    if status == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        print(f"PASS function/equal: {options.function} gives the same result for every input")
        return 0
    if "SAT proof finished - model found: FAIL!" in log:
        print(f"FAIL function/equal: counterexample in {work / 'prove.log'}")
        return 1
    fail(f"FAIL function/equal: yosys exit {status} without a verdict, see {work / 'prove.log'}")


if __name__ == "__main__":
    sys.exit(main())
