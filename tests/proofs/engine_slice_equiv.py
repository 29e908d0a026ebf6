#!/usr/bin/env python3
"""Prove a changed copy of the slice RTL equal to the original at every slice port.

Both copies are flattened with their SRAM macros, record buffer and spill queue cut out, in
functional mode (scan_en low). The changed copy must drive every macro write exactly as the
original, so the macros of both hold the same words. A read by both copies must use one address
and gets one free word, which each copy loads into its own output register, and a read by one
copy alone gets a free word. The record buffer and spill queue of both copies get the same free
outputs, and the miter asserts that their inputs are equal, so their outputs follow equal
histories. Every flop of the two
copies is asserted equal, except those named with --differ, and the slice outputs as well.
ABC's sequential equivalence check (dprove) then proves that no assertion can fail from the
all-zero start of both copies, for every input sequence.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

SLICE_FILES = [
    "check_arm.sv", "clock_gate.sv", "sram_2p_128x64.sv", "sram_1p_128x64.sv",
    "slice_command_buffer.sv", "slice_slot_state.sv", "slice_sweep_cursor.sv", "slice_issue.sv",
    "slice_forward.sv", "slice_pane_combine.sv", "slice_step_datapath.sv", "slice_front_rebuild.sv",
    "slice_record_buffer.sv", "slice_spill_queue.sv", "swag_slice.sv",
]
REGFILE = "fakeregfile_128x64"
RAM = "fakeram7_128x64"
CUT_UNITS = ["slice_record_buffer", "slice_spill_queue"]


def flatten(rtl, name, out):
    files = [str(Path(rtl) / file) for file in SLICE_FILES]
    files += [str(ROOT / "tests/proofs/engine_cut_cells.v"),
              str(ROOT / "tb/macros" / (REGFILE + ".sv")), str(ROOT / "tb/macros" / (RAM + ".sv"))]
    cut = [REGFILE, RAM] + CUT_UNITS
    script = "\n".join([
        "read_slang %s --top swag_slice %s" % (" ".join(files), " ".join("--blackboxed-module " + m for m in cut)),
        "hierarchy -top swag_slice",
        "proc",
        "chformal -remove",
        "flatten",
        "memory_map",
        "opt_clean",
        "expose -evert %s" % " ".join("t:" + m for m in cut),
        "expose -dff",
        "opt_clean",
        "rename swag_slice %s" % name,
        "write_rtlil %s/%s.il" % (out, name),
        "write_json %s/%s.json" % (out, name),
    ])
    (out / (name + ".ys")).write_text(script + "\n")
    subprocess.run(["yosys", "-q", "-l", str(out / (name + ".log")), str(out / (name + ".ys"))],
                   check=True, stdout=subprocess.DEVNULL)
    module = json.loads((out / (name + ".json")).read_text())["modules"][name]
    return {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}


def escaped(name):
    return "\\" + name + " "


def vector(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)


def miter(ports, differ):
    primary_inputs = ["clk", "rst_n", "cmd_valid", "cmd_data", "result_ready", "spill_ready", "scan_en", "scan_in"]
    free_inputs = [(p, ports[p][1]) for p in primary_inputs if p != "scan_en"]
    checks = []
    lines = ["  // functional mode", "  wire scan_en = 1'b0;", ""]

    def equal(name_gold, name_gate, condition=None):
        term = "%s == %s" % (name_gold, name_gate)
        checks.append("(%s)" % term if condition is None else "(!(%s) || (%s))" % (condition, term))

    # wires of both copies, one for every port
    for port, (direction, width) in sorted(ports.items()):
        if port in primary_inputs:
            continue
        for copy in ("gold", "gate"):
            lines.append("  wire %s%s;" % (vector(width), escaped(copy + "." + port)))
    lines.append("")

    macros = {}
    units = {}
    flops = []
    outputs = []
    for port, (direction, width) in ports.items():
        if port in primary_inputs:
            continue
        head, _, pin_name = port.rpartition(".")
        if head.endswith("u_macro"):
            macros.setdefault(head, {})[pin_name] = (direction, width)
        elif head in ("u_record_buffer", "u_spill_queue"):
            units.setdefault(head, {})[pin_name] = (direction, width)
        elif direction == "output" and port in ("cmd_credit", "result_valid", "result_data", "spill_valid",
                                                 "spill_data", "scan_out"):
            outputs.append(port)
        elif direction == "output":
            flops.append(port)
        else:
            raise SystemExit("port %s of the flattened slice has no place in the miter" % port)

    # the two copies
    for copy in ("gold", "gate"):
        connections = ["    .%s(%s)" % (escaped(p), p) for p in primary_inputs]
        connections += ["    .%s(%s)" % (escaped(p), escaped(copy + "." + p))
                        for p in ports if p not in primary_inputs]
        lines.append("  slice_%s %s (\n%s\n  );" % (copy, copy, ",\n".join(connections)))
        lines.append("")

    def pin(copy, block, name):
        return escaped("%s.%s.%s" % (copy, block, name))

    # Shared macros. The changed copy must write exactly as the original, so both macros hold the
    # same words, and a word read by both copies at one address is one free value.
    for index, (macro, pins) in enumerate(sorted(macros.items())):
        lines.append("  // %s" % macro)
        free_inputs.append(("word_%d" % index, 64))
        if "wen_in" in pins:
            lines.append("  always @(posedge clk) begin")
            for copy in ("gold", "gate"):
                lines.append("    if (%s)" % pin(copy, macro, "ren_in"))
                lines.append("      %s <= word_%d;" % (pin(copy, macro, "rdata_out"), index))
            lines.append("  end")
            lines.append("  reg both_read_%d;" % index)
            lines.append("  always @(posedge clk) both_read_%d <= %s && %s;" % (
                index, pin("gold", macro, "ren_in"), pin("gate", macro, "ren_in")))
            write = pin("gold", macro, "wen_in")
            equal(write, pin("gate", macro, "wen_in"))
            for name in ("waddr_in", "wdata_in", "wmask_in"):
                equal(pin("gold", macro, name), pin("gate", macro, name), write)
            equal(pin("gold", macro, "raddr_in"), pin("gate", macro, "raddr_in"),
                  "%s && %s" % (pin("gold", macro, "ren_in"), pin("gate", macro, "ren_in")))
            equal(pin("gold", macro, "rdata_out"), pin("gate", macro, "rdata_out"), "both_read_%d" % index)
        else:
            # an idle cycle leaves the output unknown, a free value of each copy's own
            lines.append("  always @(posedge clk) begin")
            for copy in ("gold", "gate"):
                free_inputs.append(("idle_%s_%d" % (copy, index), 64))
                lines.append("    %s <= %s ? word_%d : idle_%s_%d;" % (
                    pin(copy, macro, "rd_out"), pin(copy, macro, "ce_in"), index, copy, index))
            lines.append("  end")
            enable = pin("gold", macro, "ce_in")
            equal(enable, pin("gate", macro, "ce_in"))
            equal(pin("gold", macro, "we_in"), pin("gate", macro, "we_in"), enable)
            equal(pin("gold", macro, "addr_in"), pin("gate", macro, "addr_in"), enable)
            equal(pin("gold", macro, "wd_in"), pin("gate", macro, "wd_in"),
                  "%s && %s" % (enable, pin("gold", macro, "we_in")))
        lines.append("")

    # cut units: shared free outputs, equal inputs
    for unit, pins in sorted(units.items()):
        lines.append("  // %s" % unit)
        for name, (direction, width) in sorted(pins.items()):
            if direction == "input":
                free = "free_%s_%s" % (unit, name)
                free_inputs.append((free, width))
                lines.append("  assign %s = %s;" % (pin("gold", unit, name), free))
                lines.append("  assign %s = %s;" % (pin("gate", unit, name), free))
            elif name == "write_data":
                # both units load their entries only on a write while scan is off
                equal(pin("gold", unit, name), pin("gate", unit, name), pin("gold", unit, "write"))
            else:
                equal(pin("gold", unit, name), pin("gate", unit, name))
        lines.append("")

    # flops and outputs
    for port in differ:
        if port not in flops:
            raise SystemExit("--differ %s names no flop of the slice" % port)
    compared = [port for port in sorted(flops) if port not in differ]
    for port in compared + sorted(outputs):
        equal(escaped("gold." + port), escaped("gate." + port))

    lines.append("  wire [%d:0] held;" % (len(checks) - 1))
    lines += ["  assign held[%d] = %s;" % (index, term) for index, term in enumerate(checks)]
    lines.append("  assign failed = !(&held);")
    header = ["module engine_slice_miter ("]
    header.append(",\n".join(["  input %s%s" % (vector(width), name) for name, width in free_inputs]
                             + ["  output failed"]))
    header += [");", ""]
    text = "\n".join(header + lines + ["", "endmodule"]) + "\n"
    return text, len(compared), len(macros), len(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", default=str(ROOT / "rtl"))
    parser.add_argument("--gate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=4, help="induction depth of the sequential check")
    parser.add_argument("--differ", action="append", default=[],
                        help="a flop that may differ between the copies (held only by the induction)")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    gold = flatten(arguments.gold, "slice_gold", out)
    gate = flatten(arguments.gate, "slice_gate", out)
    if gold != gate:
        raise SystemExit("the two copies do not flatten to the same ports: %s" % sorted(set(gold) ^ set(gate)))
    text, compared, macros, outputs = miter(gold, set(arguments.differ))
    (out / "engine_slice_miter.sv").write_text(text)
    print("miter: %d flops compared, %s left to the induction, %d macros shared, 2 units cut, %d outputs" % (
        compared, ", ".join(arguments.differ) or "none", macros, outputs))

    script = "\n".join([
        "read_rtlil slice_gold.il",
        "read_rtlil slice_gate.il",
        "read_verilog -formal engine_slice_miter.sv",
        "hierarchy -top engine_slice_miter",
        "proc",
        "flatten",
        "opt_clean",
        "flatten",
        "opt -fast",
        "async2sync",
        "techmap",
        "opt -fast",
        "dffunmap",
        "setundef -zero",
        "setundef -init -zero",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit miter.aig",
    ])
    (out / "miter.ys").write_text(script + "\n")
    subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=out, check=True, stdout=subprocess.DEVNULL)
    command = "read_aiger miter.aig; print_stats; dprove -v -F %d" % arguments.depth
    result = subprocess.run(["yosys-abc", "-c", command], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    (out / "proof.log").write_text(command + "\n" + result.stdout)
    proved = result.returncode == 0 and "Networks are equivalent" in result.stdout
    verdict = [line for line in result.stdout.splitlines() if "equivalent" in line.lower() or "UNDECIDED" in line]
    print("proof: %s" % (verdict[-1].strip() if verdict else "no verdict"))
    print("PROVED" if proved else "NOT PROVED")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
