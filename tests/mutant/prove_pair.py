#!/usr/bin/env python3
# ==============================================================================
# prove_pair.py
# Proves a mutated unit equal to the original
# ==============================================================================
"""Prove that a mutant of one unit changes none of the values that leave it.

The original and the mutated unit run side by side on shared inputs, and
every port and register must stay equal, except those that the proof names,
which agree only under a stated condition. Most proofs start from any state
in which the copies agree and use k-induction. Those with a timing
assumption start from zeros and use property directed reachability, which
finds its own invariant. A proof of one copy shows stated properties
instead. PROOFS lists them all. Exit status: 0 proven, 1 a counterexample,
2 undecided or not run.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACROS = ROOT / "tests" / "mutant" / "abstract_macros.v"
LIBRARY_RTL = ["rtl/imp_sram_1rw.sv", "rtl/imp_sram_2p.sv", "rtl/imp_clock_gate.sv", "rtl/imp_sync.sv", "rtl/imp_pool.sv"]
TIME_LIMIT_S = 900

# Every input pin of the macros is compared, so a macro's output, with or
# without a read, is one input that both copies share
MACRO_PINS = "w:*.u_macro.*_in"
SHARED_WORDS = "w:*.stored_word w:*.unknown_word"


def fail(message, status=2):
    print(f"prove_pair: {message}")
    sys.exit(status)


def escape(name):
    return "\\" + name + " "


def G(name):
    return escape(f"gold.{name}")


def M(name):
    return escape(f"gate.{name}")


def equal(name):
    return f"{G(name)} == {M(name)}"


def implies(condition, relation):
    return f"!({condition}) || ({relation})"


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Each proof names its unit, the edits that make the mutant or the control,
# and the registers that may differ with the condition under which they
# agree. Edits are (file, line, old text, new text).

def transcoder_loose(ports):
    loose = {}
    for name in ports:
        match = re.fullmatch(r"block_kind\[(\d+)\]", name)
        if match:
            flow = match.group(1)
            loose[name] = [implies(f"{G(f'fill[{flow}]')} > 2'd{k}", f"{G(name)}[{k}] == {M(name)}[{k}]")
                           for k in range(3)]
    unit = f"{G('unit_pending')}"
    for name in ("group_kind", "all_data", "keep_low", "keep_middle", "keep_high"):
        loose[name] = [implies(unit, equal(name))]
    loose["unit_data"] = [implies(G("unit_valid"), equal("unit_data"))]
    return loose


TRANSCODER_KIND = {
    "top": "imp_transcoder",
    "files": ["rtl/imp_transcoder.sv"],
    "loose": transcoder_loose,
    "covers": [f"{G('unit_valid')} && {G('unit_data')}[0] == 1'b0"],
}


def flow_buffer_loose(ports):
    loose = {
        "write_unit": [implies(G("write_valid"), equal("write_unit"))],
        "write_parity": [implies(G("write_valid"), equal("write_parity"))],
    }
    for name in ports:
        if re.fullmatch(r"g_bank\[\d\]\.u_(bank|side)\.g_256x(256|34)\.u_macro\.wd_in", name):
            loose[name] = [implies(G(name.replace("wd_in", "we_in")), equal(name))]
    return loose


# Both copies are the original flow buffer. The unit data that the
# transcoder presents without unit_valid is the copies' own. Induction
# stays undecided on this pair, and ABC's sequential equivalence flow,
# which matches the copies' registers itself, decides it from zeros. The
# registers and macros all run on the engine clock, so a closed gate holds
# both copies alike and the proof on that one clock covers every gate
# pattern.
FLOW_BUFFER_DATA = {
    "top": "imp_flow_buffer",
    "files": ["rtl/imp_flow_buffer.sv"],
    "engine": "abc dprove",
    "shared_when": {"unit_data": "unit_valid"},
    "loose": flow_buffer_loose,
    # The queue's memory words past its 12 entries have no driver, and are
    # taken as zeros so that the words compare whole
    "undriven": "zero",
    "covers": [f"{G('rd_resp_valid')}", f"{G('write_valid')} && !{G('write_unit')}[0]"],
}

# Rate copy of flow 22 in bank 1, group 2 of the ingress, as in the mutant
INGRESS_ENTRY = "g == 2 && b == 1 && i == 6"

INGRESS_RESET = {
    "top": "imp_ingress",
    "files": ["rtl/imp_ingress.sv"],
    "gated_clocks": [("clk", "clk_free")],
    # Edges of clk_free that saw rst high, up to two. The synchronized reset
    # lasts two edges at least, which both the 32 ns minimum and the
    # synchronizer's two flops give.
    "harness": [
        "reg [1:0] reset_edges;",
        "always @(posedge \\clk_free ) reset_edges <= !\\rst  ? 2'd0 : (reset_edges == 2'd0) ? 2'd1 : 2'd2;",
    ],
    "assumptions": ["reset_edges != 2'd3", implies("reset_edges == 2'd1", escape("rst"))],
    "loose": lambda ports: {
        "g_rate_group[2].group_rate[0]": [implies("reset_edges != 2'd1", equal("g_rate_group[2].group_rate[0]"))],
        "rate_copies": [implies("reset_edges != 2'd1", equal("rate_copies"))],
        "refill_rate": [implies(G("refill_valid"), equal("refill_rate"))],
        "last_refill_tokens": [implies(G("last_refill_valid"), equal("last_refill_tokens"))],
    },
    "invariants": [implies("reset_edges != 2'd0", f"!{G('rate_write')}")],
    "covers": [f"{G('blk_valid')}",
               f"{G('g_rate_group[2].group_rate[0]')} != {M('g_rate_group[2].group_rate[0]')}"],
}

# The frame builder proof takes the data count cap of the scheduler, which
# this proof shows from a start of zeros
def scheduler_cap(cap):
    return {
        "top": "imp_scheduler",
        "files": ["rtl/imp_scheduler.sv"],
        "single": True,
        "engine": "abc pdr",
        "zero_start": True,
        "loose": lambda ports: {},
        "invariants": [implies(G("issue_valid"), f"{G('issue_count')} <= 8'd{cap}")],
        "cover_depth": 70,
        "covers": [f"{G('issue_valid')}"],
    }


# The mutant changes only the lane mask, a function of the beat limit, so
# one copy of the frame builder suffices: the mask with bit 8 held at 0
# equals the mask in every state that the limit can reach. The limit starts
# at the data count plus 8 and falls by 16 on each of 12 beats, so it stays
# within -256 and 255, where bits 9 and 8 agree.
def frame_builder_limit(cap, held):
    limit = G("beat_limit")
    kept = f"{{{limit}[9:{held + 1}], 1'b0, {limit}[{held - 1}:0]}}"
    lanes = " && ".join(f"(($signed({limit}) > 10'sd{lane}) == ($signed({kept}) > 10'sd{lane}))"
                        for lane in range(16))
    return {
        "top": "imp_frame_builder",
        "files": ["rtl/imp_frame_builder.sv"],
        "single": True,
        "assumptions": [implies(escape("issue_valid"), f"{escape('issue_count')} <= 8'd{cap}")],
        "loose": lambda ports: {},
        "invariants": [
            lanes,
            f"{limit}[9] == {limit}[8]",
            implies(G("beat_busy"), f"{G('beat')} <= 4'd11"),
            implies(G("beat_busy"), f"$signed({limit}) + $signed({{2'd0, {G('beat')}, 4'd0}}) >= 10'sd8"),
            implies(G("beat_busy"), f"$signed({limit}) + $signed({{2'd0, {G('beat')}, 4'd0}}) <= 10'sd192"),
        ],
        "covers": [f"{G('fifo_valid')} && {G('fifo_sof')}", f"{G('beat_busy')} && {G('beat')} == 4'd11"],
    }


# Engines answer an access within this many core edges of the request
ACK_EDGES = 16


def access_model(engines, request, ack):
    """Harness state of the register handshake: an access sampled on a core
    edge is pending until its acknowledge, and age counts its core edges."""
    lines = [
        "reg core_last, core_reset_last;",
        f"reg [{engines - 1}:0] ack_last, request_last, pending;",
        "always @($global_clock) begin",
        f"  core_last <= {escape('clk_core')}; core_reset_last <= {escape('rst_core')};",
        f"  ack_last <= {ack}; request_last <= {request};",
        "end",
        f"wire core_rise = {escape('clk_core')} && !core_last;",
    ]
    for e in range(engines):
        lines += [
            f"reg [4:0] age_{e};",
            "always @($global_clock) if (core_rise) begin",
            f"  if (core_reset_last || {ack}[{e}]) pending[{e}] <= 1'b0;",
            f"  else if (request_last[{e}]) begin pending[{e}] <= 1'b1; age_{e} <= 5'd1; end",
            f"  else if (pending[{e}] && age_{e} != 5'd31) age_{e} <= age_{e} + 5'd1;",
            "end",
        ]
    return lines


def access_answers(engines, ack):
    """An acknowledge is a one-cycle pulse of a core flop, answers a pending
    access only and comes by its ACK_EDGES-th core edge."""
    answers = []
    for e in range(engines):
        answers += [
            implies(f"core_rise && core_reset_last", f"!{ack}[{e}]"),
            implies(f"core_rise && ack_last[{e}]", f"!{ack}[{e}]"),
            implies(f"core_rise && {ack}[{e}]", f"pending[{e}] || request_last[{e}]"),
            implies(f"core_rise && pending[{e}] && age_{e} >= 5'd{ACK_EDGES - 1} && !core_reset_last",
                    f"{ack}[{e}]"),
        ]
    return answers


def bridge_harness():
    return access_model(2, G("cfg_req"), escape("cfg_ack")) + [
        "reg fab_last, fab_reset_last;",
        "always @($global_clock) begin",
        f"  fab_last <= {escape('clk_fab')}; fab_reset_last <= {escape('rst_fab')};",
        "end",
        f"wire fab_rise = {escape('clk_fab')} && !fab_last;",
        # Core edges since the last fab edge, and fab edges that saw the fab reset
        "reg [2:0] core_edges;",
        "reg [4:0] fab_reset_edges;",
        "always @($global_clock) begin",
        "  if (fab_rise) core_edges <= 3'd0;",
        "  else if (core_rise && core_edges != 3'd7) core_edges <= core_edges + 3'd1;",
        "  if (fab_rise) fab_reset_edges <= !fab_reset_last ? 5'd0 : (fab_reset_edges == 5'd31) ? 5'd31 : fab_reset_edges + 5'd1;",
        "end",
    ]


def bridge_assumptions(reset_edges):
    ack = escape("cfg_ack")
    return [
        # 2.0 ns against 0.64 ns: three core edges at least between fab edges
        implies("fab_rise", "core_edges + {2'd0, core_rise} >= 3'd3"),
        # Resets fall only on their clock's edge, the fab reset after the
        # edges of the 32 ns minimum
        implies(f"fab_reset_last && !{escape('rst_fab')}", f"fab_rise && fab_reset_edges >= 5'd{reset_edges - 1}"),
        implies(f"core_reset_last && !{escape('rst_core')}", "core_rise"),
        # The AHB slave starts no access in its own reset
        implies(escape("start"), f"!{escape('rst_fab')}"),
        # Acknowledges are flops of the engines, as engine_access proves
        implies("!core_rise", f"{ack} == ack_last"),
    ] + access_answers(2, ack)


def bridge(reset_edges):
    return {
        "top": "imp_config_bridge",
        "files": ["rtl/imp_config_bridge.sv"],
        "parameters": {"NUM_ENGINES": 2},
        # The property directed reachability engine finds the invariant
        # itself, from a start of zeros
        "engine": "abc pdr",
        "zero_start": True,
        "harness": bridge_harness(),
        "assumptions": bridge_assumptions(reset_edges),
        "loose": lambda ports: {"core_state": []},
        # What engine_access assumes of the bridge: one access at a time,
        # each a one-cycle request after the previous one has been answered
        "invariants": [
            implies(f"core_rise && {G('cfg_req')}[{e}]", f"!pending[{e}] && !request_last[{e}]")
            for e in range(2)
        ],
        "cover_depth": 80,
        "covers": [f"{G('done')}", f"{G('core_state')} != {M('core_state')}"],
        "edits": [("rtl/imp_config_bridge.sv", 165, "(aborted || fab_in_reset) ? CORE_IDLE", "(1'b0) ? CORE_IDLE")],
    }


# Engine acknowledges, for the bridge proof: the bridge requests one access
# at a time with a one-cycle pulse, after the previous one has been answered
ENGINE_ACCESS = {
    "top": "engine_access",
    "files": ["rtl/imp_engine_config.sv", "rtl/imp_scheduler.sv", "tests/mutant/engine_access.sv"],
    "single": True,
    "engine": "abc pdr",
    "zero_start": True,
    "harness": access_model(1, escape("cfg_req"), G("cfg_ack")),
    "assumptions": [
        implies("!core_rise", f"{escape('cfg_req')} == request_last"),
        implies(f"core_rise && {escape('cfg_req')}", "!pending && !request_last"),
    ],
    "loose": lambda ports: {},
    "invariants": access_answers(1, G("cfg_ack")),
    "cover_depth": 40,
    "covers": [f"core_rise && {G('cfg_ack')} && pending[0] && age_0 >= 5'd6"],
}

PROOFS = {
    # Seed 12 mutant 20 and seed 11 mutant 31 move the reset clear of one
    # flow's block kinds to another flow. The gate copy here takes any value
    # at reset, which covers both, since each kind bit is written before the
    # flow's fill count reaches it.
    "transcoder_kind": dict(TRANSCODER_KIND, edits=[
        ("rtl/imp_transcoder.sv", 24, "logic [2:0]  block_kind [64];",
         "logic [2:0]  block_kind [64]; logic [2:0]  reset_kind [64];"),
        ("rtl/imp_transcoder.sv", 50, "block_kind[i] <= 3'd0;", "block_kind[i] <= reset_kind[i];"),
    ]),
    # Control: the fill count of flow 38 keeps its value at reset
    "transcoder_fill": dict(TRANSCODER_KIND, edits=[
        ("rtl/imp_transcoder.sv", 49, "fill[i]       <= 2'd0;", "if (i != 38) fill[i] <= 2'd0;"),
    ]),
    # Seed 12 control mutant 94 lets a rate write in flight at reset win
    # over the reset clear of one rate copy. The write is cleared on the
    # first reset edge, and the copy on the second.
    "ingress_reset": dict(INGRESS_RESET, edits=[
        ("rtl/imp_ingress.sv", 85, "if (rst) begin",
         f"if (rst && !({INGRESS_ENTRY} && rate_write && rate_bank == 1'(b) && rate_flow[2:0] == 3'(i))) begin"),
    ]),
    # Control: the reset leaves that copy as it is
    "ingress_no_reset": dict(INGRESS_RESET, edits=[
        ("rtl/imp_ingress.sv", 85, "if (rst) begin", f"if (rst && !({INGRESS_ENTRY})) begin"),
    ]),
    # A frame carries 184 data bytes at most
    "scheduler_cap": scheduler_cap(184),
    # Control: a cap of 183 bytes, which a frame can pass
    "scheduler_cap_183": scheduler_cap(183),
    # Seed 11 mutant 2 holds bit 8 of the beat limit at 0 in the lane mask,
    # under the scheduler's cap of 184 bytes on the data count
    "frame_builder_limit": frame_builder_limit(184, 8),
    # Control: bit 7 held at 0, which a limit from 128 to 192 shows
    "frame_builder_limit_7": frame_builder_limit(184, 7),
    # Seed 11 mutant 5 sends the core side of the bridge to DONE after an
    # access that a fab reset aborted. It returns to IDLE before the fab
    # side can request again, for a fab reset of 32 ns at least.
    "bridge_abort": bridge(16),
    # Control: a fab reset of two edges, shorter than the minimum
    "bridge_abort_short": bridge(2),
    # Every engine access is answered within ACK_EDGES core edges
    "engine_access": ENGINE_ACCESS,
    # Control: within five core edges, which a table command takes longer than
    "engine_access_fast": dict(ENGINE_ACCESS, invariants=[
        implies("core_rise && pending[0] && age_0 >= 5'd4 && !core_reset_last", G("cfg_ack")),
    ]),
    # The flow buffer passes unit data without unit_valid to the bank
    # macros' data pins only while they do not write, which completes the
    # case of mutants 20 and 31. It takes about five minutes, so make
    # mutant-proof leaves it out.
    "flow_buffer_data": FLOW_BUFFER_DATA,
    # Control: the write queue also takes unit data without unit_valid
    "flow_buffer_queue": dict(FLOW_BUFFER_DATA, edits=[
        ("rtl/imp_flow_buffer.sv", 141, "unit_valid && queue_write_pointer", "queue_write_pointer"),
    ]),
}


# ------------------------------------------------------------------------------
# Pair and harness
# ------------------------------------------------------------------------------

def edit_copy(work, proof):
    """Copies the unit's sources, with the edits in the gate's copy."""
    gate_files = {}
    for name in proof["files"]:
        gate_files[name] = (ROOT / name).read_text().split("\n")
    for name, line, old, new in proof.get("edits", []):
        lines = gate_files.get(name)
        if lines is None:
            fail(f"edit of {name}, which the proof does not load")
        if not 1 <= line <= len(lines) or lines[line - 1].count(old) != 1:
            fail(f"{name}:{line} does not hold '{old}' exactly once")
        lines[line - 1] = lines[line - 1].replace(old, new)
        print(f"gate {name}:{line}: {lines[line - 1].strip()}")
    paths = []
    for name, lines in gate_files.items():
        path = work / ("gate_" + pathlib.Path(name).name)
        path.write_text("\n".join(lines))
        paths.append(path.resolve())
    return paths


def yosys_load(copy_name, top, sources, shared, parameters, undriven):
    files = " ".join(str(source) for source in [ROOT / name for name in LIBRARY_RTL] + sources + [MACROS])
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    return f"""
read_slang --top {top} {overrides} {files}
hierarchy -top {top}
proc
flatten
setundef -anyseq
expose -input {shared}
expose {MACRO_PINS}
setundef -undriven -anyseq
memory -nomap
memory_map
opt -keepdc -fast
setundef -anyseq
opt_clean
{"setundef -undriven -zero" if undriven == "zero" else ""}
expose -dff
rename {top} {copy_name}
design -stash {copy_name}
"""


def driven_bits(module, port):
    """Bits of a port that a cell drives; undriven bits are free in each copy."""
    driven = set()
    for cell in module["cells"].values():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                driven.update(bit for bit in cell["connections"][pin] if isinstance(bit, int))
    return [index for index, bit in enumerate(module["ports"][port]["bits"])
            if isinstance(bit, int) and bit in driven]


def write_harness(proof, ports_file, harness_file):
    modules = json.loads(ports_file.read_text())["modules"]
    copies = ("gold",) if proof.get("single") else ("gold", "gate")
    gold, gate = modules["gold"], modules[copies[-1]]
    if set(gold["ports"]) != set(gate["ports"]):
        fail(f"the copies have different ports: {sorted(set(gold['ports']) ^ set(gate['ports']))}")
    ports = gold["ports"]
    width = {name: len(port["bits"]) for name, port in ports.items()}
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    loose = proof["loose"](ports)
    for name in loose:
        if name not in outputs:
            fail(f"no port or register {name} in {proof['top']}")

    relations = []
    compared = 0
    for name in outputs:
        bits = driven_bits(gold, name)
        if bits != driven_bits(gate, name):
            fail(f"the copies drive different bits of {name}")
        if proof.get("single"):
            continue
        constant = [index for index, bit in enumerate(gold["ports"][name]["bits"])
                    if isinstance(bit, str) and bit == gate["ports"][name]["bits"][index]]
        if name in loose:
            relations.extend(loose[name])
        elif len(bits) + len(constant) == width[name]:
            relations.append(equal(name))
            compared += 1
        elif bits:
            mask = sum(1 << index for index in bits)
            relations.append(f"({G(name)} & {width[name]}'h{mask:x}) == ({M(name)} & {width[name]}'h{mask:x})")
            compared += 1
    relations.extend(proof.get("invariants", []))

    # An input of its own in each copy, under the proof's assumption
    separate = proof.get("separate", {})
    for name in separate:
        if name not in inputs:
            fail(f"no input {name} in {proof['top']}")
    # An input shared while a condition holds, and each copy's own otherwise
    shared_when = proof.get("shared_when", {})
    harness_inputs = [(escape(name), width[name]) for name in inputs if name not in separate]
    harness_inputs += [(escape(f"{copy}_in.{name}"), width[name])
                       for name in list(separate) + list(shared_when) for copy in copies]

    def feed(copy, name):
        if name in shared_when:
            return f"({escape(shared_when[name])} ? {escape(name)} : {escape(f'{copy}_in.{name}')})"
        return escape(f"{copy}_in.{name}") if name in separate else escape(name)

    text = ["module pair_harness ("]
    text.append(",\n".join(f"  input [{bits - 1}:0] {name}" for name, bits in harness_inputs))
    text.append(");")
    for name in outputs:
        text.append(f"  wire [{width[name] - 1}:0] " + ", ".join(escape(f"{copy}.{name}") for copy in copies) + ";")
    for copy in copies:
        connections = [f"    .{escape(name)}({feed(copy, name)})" for name in inputs]
        connections += [f"    .{escape(name)}({escape(copy + '.' + name)})" for name in outputs]
        text.append(f"  {copy} {copy}_copy (\n" + ",\n".join(connections) + "\n  );")

    # A gated clock is high only with its source and rises only with it
    for gated, source in proof.get("gated_clocks", []):
        text.append(f"  reg {gated}_last, {source}_last;")
        text.append(f"  always @($global_clock) begin {gated}_last <= {escape(gated)}; {source}_last <= {escape(source)}; end")
        text.append(f"  always @* begin")
        text.append(f"    assume (!{escape(gated)} || {escape(source)});")
        text.append(f"    if (!$initstate && {escape(gated)} && !{gated}_last) assume (!{source}_last);")
        text.append(f"  end")
    text.extend(f"  {line}" for line in proof.get("harness", []))
    text.append("  always @* begin")
    for assumption in proof.get("assumptions", []):
        text.append(f"    assume ({assumption});")
    for name, relation in separate.items():
        text.append(f"    assume ({relation(feed('gold', name), feed('gate', name))});")
    text.append("    if ($initstate) begin")
    for relation in relations:
        text.append(f"      assume ({relation});")
    text.append("    end")
    for relation in relations:
        text.append(f"    assert ({relation});")
    for cover in proof.get("covers", []):
        text.append(f"    cover ({cover});")
    text.append("  end")
    text.append("endmodule")
    harness_file.write_text("\n".join(text) + "\n")
    return compared, len(outputs) - compared


def sequential_equivalence(work):
    """Proves the harness's assertions with ABC's sequential equivalence
    flow from a start of zeros, on one clock. Returns an exit status and
    verdict in the manner of SymbiYosys: 0 PASS, 2 FAIL, 4 UNKNOWN,
    8 TIMEOUT."""
    (work / "aiger.ys").write_text("""read_rtlil pair.il
read_verilog -formal harness.v
prep -top pair_harness
flatten
setundef -undriven -anyseq
async2sync
opt_clean
chformal -cover -remove
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit pair.aig
""")
    with open(work / "aiger.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "aiger.ys"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        return 16, "ERROR"

    # Assumptions are constraints in the AIG; fold makes them part of the property
    try:
        with open(work / "prove.log", "w") as log:
            subprocess.run(["yosys-abc", "-c", "read_aiger pair.aig; fold; orpos; dprove -v"], cwd=work,
                           stdout=log, stderr=subprocess.STDOUT, timeout=2 * TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return 8, "TIMEOUT"
    text = (work / "prove.log").read_text()
    if "Networks are equivalent" in text:
        return 0, "PASS"
    if "not equivalent" in text.lower():
        return 2, "FAIL"
    return 4, "UNKNOWN"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--proof", required=True, choices=sorted(PROOFS))
    parser.add_argument("--work", required=True, help="folder of the run, emptied first")
    options = parser.parse_args()
    proof = PROOFS[options.proof]

    for tool in ("yosys", "sby", "yices-smt2", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    work = pathlib.Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    gold_sources = [(ROOT / name).resolve() for name in proof["files"]]
    gate_sources = edit_copy(work, proof)
    shared = proof.get("shared", SHARED_WORDS)

    parameters = proof.get("parameters", {})
    undriven = proof.get("undriven", "free")
    script = yosys_load("gold", proof["top"], gold_sources, shared, parameters, undriven)
    if proof.get("single"):
        script += """
design -copy-from gold -as gold gold
"""
    else:
        script += yosys_load("gate", proof["top"], gate_sources, shared, parameters, undriven) + """
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
"""
    script += """write_rtlil pair.il
write_json -compat-int ports.json
"""
    (work / "pair.ys").write_text(script)
    with open(work / "pair.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", "pair.ys"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys exit {status}, see {work / 'pair.log'}")
    compared, loose = write_harness(proof, work / "ports.json", work / "harness.v")
    print(f"ports, registers and macro pins compared: {compared}, under a condition or left out: {loose}")

    (work / "pair.sby").write_text(f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {proof.get("depth", 2)}
cover: mode cover
cover: depth {proof.get("cover_depth", 12)}
multiclock on
timeout {TIME_LIMIT_S}

[engines]
prove: {proof.get("engine", "smtbmc yices")}
cover: smtbmc yices

[script]
read_rtlil pair.il
read_verilog -formal harness.v
prep -top pair_harness
{"setundef -zero -init" if proof.get("zero_start") else ""}

[files]
pair.il
harness.v
""")
    verdicts = {}
    for task in ("prove", "cover"):
        if task == "prove" and proof.get("engine") == "abc dprove":
            verdicts[task] = sequential_equivalence(work)
        else:
            with open(work / f"{task}.log", "w") as log:
                status = subprocess.run(["sby", "-f", "pair.sby", task], cwd=work, stdout=log,
                                        stderr=subprocess.STDOUT).returncode
            summary = [line for line in (work / f"{task}.log").read_text().split("\n") if "DONE (" in line]
            verdicts[task] = (status, summary[-1].split("DONE ")[-1] if summary else "no verdict")
        print(f"{task}: exit {verdicts[task][0]}, {verdicts[task][1]}")

    prove_status, prove_verdict = verdicts["prove"]
    if prove_status == 2 and "FAIL" in prove_verdict and proof.get("engine") == "abc dprove":
        print(f"FAIL pair/equal: counterexample in {work / 'prove.log'}")
        return 1
    if prove_status == 2 and "FAIL" in prove_verdict:
        harness = (work / "harness.v").read_text().split("\n")
        failed = re.findall(r"failed assertion .* at harness\.v:(\d+)", (work / "prove.log").read_text())
        for line in sorted(set(int(number) for number in failed))[:4]:
            print(f"failed: {harness[line - 1].strip()[:160]}")
        print(f"FAIL pair/{'property' if proof.get('single') else 'equal'}: counterexample in {work / 'pair_prove'}")
        return 1
    if prove_status != 0:
        fail("FAIL pair/equal: the proof was not decided")
    if verdicts["cover"][0] != 0:
        fail("FAIL pair/equal: a cover point was not reached, so the proof may be vacuous")
    method = {"abc pdr": "by property directed reachability", "abc dprove": "by sequential equivalence"}.get(
        proof.get("engine"), "by induction")
    if proof.get("single"):
        print(f"PASS pair/property: {options.proof}, every stated property holds, {method}")
    else:
        print(f"PASS pair/equal: {options.proof}, every port and register agrees, {method}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
