#!/usr/bin/env python3
"""Prove the record buffer on its clock gates, on both edges of the clock, equal at its ports to
the reading of it that the slice proofs use: entries loaded on the rising edge by their enables.

Case rtl takes the RTL's record buffer, case 9 the buffer of slice mutant 9 (the clock gate of
entry 13 on the inverted clock) against that reading with a write-through of entry 13. The gates
are the kit's latch-based clock gate (tests/proofs/icg_model.sv). The clock alternates in every
solver step, the buffer's inputs change only at rising edges, as registers on the rising edge
drive them, the test pin of the gates is held low, and both copies start with every register
at zero, as in the slice proofs, and with no write in the first half cycle."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slice_mutant_proof import ENABLED_ENTRY, GATED_ENTRY, MUTANTS, ROOT, PROOFS, escape, ports, prove, run  # noqa: E402

FILES = ["rtl/check_arm.sv", "rtl/clock_gate.sv", "rtl/slice_record_buffer.sv"]
WRITE_THROUGH = 13


def prepare(folder, side, case, reading, patch):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    buffer = folder / "rtl" / "slice_record_buffer.sv"
    if side == "gated":
        if case == "9":
            with open(patch) as handle:
                subprocess.run(["patch", "-s", "-p1"], cwd=folder, stdin=handle, check=True)
        return
    source = buffer.read_text()
    if source.count(GATED_ENTRY) != 1:
        sys.exit("the record buffer's entries are not written as expected")
    source = source.replace(GATED_ENTRY, ENABLED_ENTRY)
    if reading == "write-through":
        for old, new in MUTANTS["9"]["gate_edits"]:
            if source.count(old) != 1:
                sys.exit("the record buffer does not hold %r" % old)
            source = source.replace(old, new)
    buffer.write_text(source)


def write_top(folder, gated_ports, reading_ports, case):
    inputs = [(name, width) for name, direction, width in gated_ports if direction == "input" and name != "clk"]
    outputs = [(name, width) for name, direction, width in gated_ports if direction == "output"]
    if {name for name, _ in outputs} != {name for name, direction, _ in reading_ports if direction == "output"}:
        sys.exit("the two copies expose unlike registers")
    entry = "g_entry[%d].entry" % WRITE_THROUGH
    if case == "9" and entry not in {name for name, _ in outputs}:
        sys.exit("no register %s" % entry)
    lines = ["module proof_top ("]
    lines.append(",\n".join("  input logic [%d:0] %s" % (width - 1, escape("in_" + name)) for name, width in inputs))
    lines.append(");")
    # the solver's step is half a clock cycle: clk is 0 in the first step and toggles in every step
    lines.append("  (* gclk *) logic formal_clock;")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic started = 1'b0;")
    for name, width in inputs:
        lines.append("  logic [%d:0] %s;" % (width - 1, escape("past_" + name)))
    lines.append("  always @(posedge formal_clock) begin")
    lines.append("    clk <= !clk;")
    lines.append("    started <= 1'b1;")
    for name, width in inputs:
        lines.append("    %s <= %s;" % (escape("past_" + name), escape("in_" + name)))
    lines.append("  end")
    # the first step is the low half of a cycle whose high half is not modelled, so it takes no write
    lines.append("  always @* assume (started || !%s);" % escape("in_write"))
    for name, width in inputs:
        if name == "scan_en":
            lines.append("  always @* assume (%s == 1'b0);" % escape("in_" + name))
        else:
            # a step with clk low follows a falling edge, at which no input changes
            lines.append("  always @* assume (!started || clk || %s == %s);" % (escape("in_" + name), escape("past_" + name)))
    for side, found in (("gated", gated_ports), ("reading", reading_ports)):
        for name, direction, width in found:
            if direction == "output":
                lines.append("  logic [%d:0] %s;" % (width - 1, escape(side + "_" + name)))
        connections = []
        for name, direction, width in found:
            signal = "clk" if name == "clk" else ("in_" if direction == "input" else side + "_") + name
            connections.append("    .%s(%s)" % (escape(name), escape(signal)))
        lines.append("  %s u_%s (\n%s\n  );" % (side, side, ",\n".join(connections)))
    checks = []
    for name, width in outputs:
        pair = "%s == %s" % (escape("gated_" + name), escape("reading_" + name))
        if case == "9" and name == entry:
            # entry 13 of the mutant takes its record at the falling edge, half a cycle before the
            # reading's entry; in the steps after a falling edge it holds what the reading's
            # write-through passes on
            written = "(%s && %s == 6'd%d)" % (escape("in_write"), escape("reading_write_pointer"), WRITE_THROUGH)
            pair = "clk ? (%s) : (%s == (%s ? %s : %s))" % (
                pair, escape("gated_" + name), written, escape("in_write_data"), escape("reading_" + name))
        checks.append(pair)
    lines.append("  always @* begin")
    for index, check in enumerate(checks):
        lines.append("    check_%d: assert (%s);" % (index, check))
    lines.append("  end")
    lines.append("endmodule")
    (folder / "proof_top.sv").write_text("\n".join(lines) + "\n")
    return len(checks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["rtl", "9"])
    parser.add_argument("--reading", choices=["plain", "write-through"],
                        help="the reading to compare with (default: plain for rtl, write-through for 9)")
    parser.add_argument("--patch", help="another patch for the gated copy of case 9, as a bad input")
    parser.add_argument("--out", default=str(ROOT / "build" / "slice_tests" / "proofs"))
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()
    reading = args.reading or ("write-through" if args.case == "9" else "plain")
    if args.patch and args.case != "9":
        sys.exit("--patch goes with case 9")
    patch = Path(args.patch).resolve() if args.patch else PROOFS / "slice_mutant_9.patch"
    folder = Path(args.out).resolve() / ("record_buffer_%s_%s%s" % (args.case, reading, "_" + patch.stem if args.patch else ""))
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    for side in ("gated", "reading"):
        copy = folder / side
        copy.mkdir()
        prepare(copy, side, args.case, reading, patch)
        script = ("read_slang %s %s --top slice_record_buffer; hierarchy -top slice_record_buffer; chformal -remove; "
                  "proc; flatten; opt_clean; rename slice_record_buffer %s; write_rtlil ../%s.il"
                  % (PROOFS / "icg_model.sv", " ".join(FILES), side, side))
        if run(["yosys", "-q", "-p", script], copy, folder / (side + ".log")):
            sys.exit("reading the %s copy failed, see %s" % (side, folder / (side + ".log")))

    # every register of both copies becomes a port; the latches of the clock gates stay inside
    commands = ["read_rtlil gated.il", "read_rtlil reading.il", "setundef -init -zero",
                "expose -dff t:$dff %co:+[Q] w:* %i", "write_rtlil exposed.il"]
    if run(["yosys", "-q", "-p", "; ".join(commands)], folder, folder / "expose.log"):
        sys.exit("exposing the registers failed, see %s" % (folder / "expose.log"))
    gated_ports = ports(folder / "exposed.il", "gated")
    reading_ports = ports(folder / "exposed.il", "reading")
    count = write_top(folder, gated_ports, reading_ports, args.case)
    latches = (folder / "exposed.il").read_text().count("cell $dlatch ")
    print("%d ports and registers compared in every half cycle; %d latches in the gated copy" % (count, latches))
    if latches != 64:
        sys.exit("expected the 64 latches of the entries' clock gates, found %d" % latches)

    sys.exit(prove(folder, args.depth, "multiclock on\n"))


if __name__ == "__main__":
    main()
