#!/usr/bin/env python3
"""Proves mutants of one unit equal to the RTL at the unit's ports, with sby."""
import argparse
import os
import json
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each mutant is a few lines of a copy of the RTL, edited as the mutant check
# describes it: (line, text, replacement). "unit" is the module whose ports
# are compared, and its file comes first. "differs" marks a mutant whose
# counterexample at the unit's ports is the finding, and "open" one whose
# proof is still undecided, which runs only with --open.
MUTANTS = {
    # index past the end of the read word, undefined to Yosys
    "default_1": {
        "unit": "tcs_writeback",
        "files": ["rtl/tcs_writeback.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(334, "[128 * t + 32 * source[c] +: 32]", "[(128 * t + 32 * source[c]) ^ 1024 +: 32]")],
        "registers": False,
        "expect": "differs",
        "depth": 4,
    },
    # lane 3 loads in every cycle
    "default_95": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(115, "(|outstanding_q)", "(|outstanding_q || t == 3)")],
        "registers": False,
        "expect": "differs",
    },
    # the pick stream reads into its second buffer twice
    "default_98": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(264, "!read_buffer_q", "(!read_buffer_q || st == PICK)")],
        "registers": False,
        "reset_first": True,
        "engine": "abc pdr",
        "open": True,
    },
    # the take stream marks buffer 0 on a read into buffer 1
    "default_103": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(277, "read_buffer_q == 1'(b)", "(read_buffer_q == 1'(b) || (st == TAKE && b == 0))")],
    },
    # the second free place marked known with 255 tags out
    "default_108": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(354, "(hit && arrive_q == lookup_second[TAKE])", "(!hit && arrive_q == lookup_second[TAKE])")],
        "registers": False,
        "reset_first": True,
        "engine": "abc pdr",
        "open": True,
    },
    # the descriptor SRAM pins differ
    "seed3_17": {
        "unit": "tcs_writeback",
        "files": ["rtl/tcs_writeback.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(208, "(go && second_match[i])", "1'b0")],
        "registers": False,
        "engine": "abc pdr",
        "expect": "differs",
        "reset_first": True,
    },
    # differs when a held slot drops issue_ready
    "seed3_22": {
        "unit": "tcs_issue",
        "files": ["rtl/tcs_issue.sv", "rtl/tcs_rr_arbiter.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(280, "else if (picked)", "else if (picked || s == 27)"),
                  (281, "grant[s] | (go & ~pick_pair)", "picked ? (grant[s] | (go & ~pick_pair)) : 1'b1")],
        "registers": False,
        "engine": "abc pdr",
        "expect": "differs",
        "reset_first": True,
    },
    # equal if a ready slot stays ready until its issue step, as the slot table keeps it
    "seed3_22_held": {
        "unit": "tcs_issue",
        "files": ["rtl/tcs_issue.sv", "rtl/tcs_rr_arbiter.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(280, "else if (picked)", "else if (picked || s == 27)"),
                  (281, "grant[s] | (go & ~pick_pair)", "picked ? (grant[s] | (go & ~pick_pair)) : 1'b1")],
        "registers": False,
        "engine": "abc pdr",
        "reset_first": True,
        "timeout": 2400,
        "observe": [("issue_grant", 32)],
        "assume": ["reg [31:0] ready_before = 32'd0, step_before = 32'd0;",
                   "reg reset_before = 1'b1;",
                   "always @($global_clock) begin",
                   "  ready_before <= in_issue_ready;",
                   "  step_before <= gold_issue_grant & ~(in_slot_gradient & ~in_slot_second);",
                   "  reset_before <= in_rst;",
                   "end",
                   "always @* if (!reset_before) assume ((ready_before & ~in_issue_ready & ~step_before) == 32'd0);"],
    },
    # the descriptor SRAM pins differ
    "seed3_92": {
        "unit": "tcs_writeback",
        "files": ["rtl/tcs_writeback.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(153, "? match[queue_read_q] :", "? match[queue_read_q | 4'd8] :")],
        "registers": False,
        "engine": "abc pdr",
        "expect": "differs",
        "reset_first": True,
    },
}

# Bad inputs for the check's own test: edits that do change a port trace.
BAD = {
    "bad_return_take": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(351, "(hit && arrive_q == lookup_third)", "(hit && arrive_q == lookup_second[TAKE])")],
    },
    "bad_return_busy": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(152, "return_busy = ret_valid_q", "return_busy = hit")],
        "registers": False,
    },
    "bad_return_buffer": {
        "unit": "tcs_return",
        "files": ["rtl/tcs_return.sv", "rtl/tcs_clock_gate.sv"],
        "edits": [(264, "!read_buffer_q", "read_buffer_q")],
    },
}

ICG_MODEL = """\
// Latch-based gate for the proofs: the latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def run(command, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def ungate(text, name):
    """Turns each clock gate into an enable of the flops it clocks.

    The gate's latch is open while clk is low, so a flop on the gated clock
    loads at exactly the rising edges of clk at which enable | scan_en is
    high. The proofs then need a single clock."""
    gates = re.findall(r"tcs_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\),\s*"
                       r"\.enable\s*\((.*)\),\s*\.scan_en\s*\((\w+)\),\s*"
                       r"\.gated_clk\s*\(([^)]*)\)\s*\);", text)
    for clock, enable, scan, gated in gates:
        block = f"always_ff @(posedge {gated}) begin"
        if text.count(block) != 1:
            sys.exit(f"{name}: the flops on {gated} are not one always_ff block")
        text = text.replace(block, f"always_ff @(posedge {clock}) if (({enable}) | {scan}) begin")
    if text.count("posedge") - text.count("posedge clk") != 0:
        sys.exit(f"{name}: a clock other than clk is left after the gates")
    return text


def plant(spec, folder):
    source = os.path.join(ROOT, spec["files"][0])
    original = open(source).read()
    lines = original.split("\n")
    for line, old, new in spec["edits"]:
        if lines[line - 1].count(old) != 1:
            sys.exit(f"{spec['files'][0]}:{line} does not hold '{old}' once")
        lines[line - 1] = lines[line - 1].replace(old, new)
    text = "\n".join(lines)
    text, renamed = re.subn(rf"^module {spec['unit']}\b", f"module {spec['unit']}_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"module {spec['unit']} not found once in {spec['files'][0]}")
    gold = os.path.join(folder, "gold.sv")
    mutant = os.path.join(folder, "mutant.sv")
    with open(gold, "w") as out:
        out.write(ungate(original, "gold"))
    with open(mutant, "w") as out:
        out.write(ungate(text, "mutant"))
    return gold, mutant


def unit_inputs(unit, sources, folder):
    script = os.path.join(folder, "ports.ys")
    with open(script, "w") as out:
        out.write(f"read_slang --top {unit} {' '.join(sources)}\nwrite_json {folder}/ports.json\n")
    if run(["yosys", "-q", "-s", script], folder, os.path.join(folder, "ports.log")) != 0:
        sys.exit(f"reading {unit} failed, see {folder}/ports.log")
    module = json.load(open(os.path.join(folder, "ports.json")))["modules"][unit]
    return [(name, len(port["bits"])) for name, port in module["ports"].items() if port["direction"] == "input"]


def wrapper(inputs, reset_first, observed, assumptions):
    """The miter's top: both copies start from one state, optionally reset in the first cycle.

    An assumption on the unit's inputs may read the gold copy's outputs."""
    ports = ", ".join(f"in_{name}" for name, _ in inputs)
    lines = [f"module proof_top ({ports});"]
    lines += [f"  input [{width - 1}:0] in_{name};" for name, width in inputs]
    lines += [f"  wire [{width - 1}:0] gold_{name};" for name, width in observed]
    connections = [f".in_{name}(in_{name})" for name, _ in inputs] + [f".gold_{name}(gold_{name})" for name, _ in observed]
    lines.append(f"  miter miter ({', '.join(connections)});")
    lines += [f"  {line}" for line in assumptions]
    if reset_first:
        lines.append("  reg first = 1'b1;")
        lines.append("  always @($global_clock) first <= 1'b0;")
        lines.append("  always @* if (first) assume (in_rst);")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(name, spec, out, start, timeout):
    folder = os.path.join(out, f"{name}_{start}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "icg.v"), "w") as model:
        model.write(ICG_MODEL)
    gold, mutant = plant(spec, folder)
    others = [os.path.join(ROOT, f) for f in spec["files"][1:]]
    sources = [gold, mutant] + others + [os.path.join(folder, "icg.v")]
    unit = spec["unit"]
    init = "-zero" if start == "zeros" else "-one"

    # With every flop exposed, the miter asserts that the two copies agree
    # on each register as well as on each output, which makes the claim
    # inductive. A mutant whose registers may differ while its outputs agree
    # exposes only the outputs.
    expose = f"expose -dff {unit} {unit}_mutant\n" if spec.get("registers", True) else ""
    inputs = unit_inputs(unit, sources, folder)
    observed = spec.get("observe", [])
    with open(os.path.join(folder, "top.v"), "w") as top:
        top.write(wrapper(inputs, spec.get("reset_first", False), observed, spec.get("assume", [])))
    outputs = " -make_outputs" if observed else ""
    engine = spec.get("engine", "smtbmc yices")
    with open(os.path.join(folder, "proof.sby"), "w") as sby:
        sby.write(f"""[options]
mode prove
depth {spec.get('depth', 8)}
timeout {spec.get('timeout', timeout)}

[engines]
{engine}

[script]
read_slang --top {unit} --top {unit}_mutant {' '.join(os.path.basename(s) for s in sources)}
proc
memory
opt_clean
{expose}miter -equiv -flatten -make_assert{outputs} {unit} {unit}_mutant miter
read_verilog -formal top.v
hierarchy -top proof_top
proc
flatten
setundef {init} -init
setundef -undriven -anyseq

[files]
""")
        for path in sources + [os.path.join(folder, "top.v")]:
            sby.write(path + "\n")
    status = run(["sby", "-f", "proof.sby"], folder, os.path.join(folder, "sby.log"))
    result = "UNDECIDED"
    status_file = os.path.join(folder, "proof", "status")
    if os.path.exists(status_file):
        words = open(status_file).read().split()
        if words and words[0] in ("PASS", "FAIL"):
            result = words[0]
    print(f"{name} from {start}: {result} (sby exit {status}, {engine}), {folder}/sby.log")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--open", action="store_true", help="run the mutants whose proofs are undecided")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    table = BAD if args.bad else MUTANTS
    names = args.only or sorted(n for n in table if table[n].get("open", False) == args.open)
    failed = []
    for name in names:
        # A survivor wants a proof, or a counterexample where it "differs".
        # A bad input must not pass, so the check refuses it either way.
        wanted = "FAIL" if table[name].get("expect") == "differs" else "PASS"
        for start in ("zeros", "ones"):
            result = prove(name, table[name], args.out, start, args.timeout)
            if args.bad and result == "PASS":
                failed.append(f"{name} from {start}: PASS on a bad input")
            elif not args.bad and result != wanted:
                failed.append(f"{name} from {start}: {result}, not {wanted}")
    if failed:
        print("FORMAL FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("FORMAL PASS")


if __name__ == "__main__":
    main()
