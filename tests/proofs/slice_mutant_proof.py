#!/usr/bin/env python3
"""Prove a mutated copy of the slice equal to the RTL at the slice's ports."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PROOFS = ROOT / "tests" / "proofs"

SLICE_FILES = [
    "rtl/check_arm.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/slice_command_buffer.sv",
    "rtl/slice_slot_state.sv",
    "rtl/slice_sweep_cursor.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_forward.sv",
    "rtl/slice_pane_combine.sv",
    "rtl/slice_step_datapath.sv",
    "rtl/slice_front_rebuild.sv",
    "rtl/slice_record_buffer.sv",
    "rtl/slice_spill_queue.sv",
    "rtl/swag_slice.sv",
]

# The record buffer's entries are read with their clock gates as enables, in both copies alike.
GATED_ENTRY = "    always_ff @(posedge entry_clock) begin\n      entry <= write_data;\n    end\n"
ENABLED_ENTRY = ("    always_ff @(posedge clk) begin\n      if (entry_write || scan_en) begin\n"
                 "        entry <= write_data;\n      end\n    end\n")

# Registers that the mutant may leave unlike the RTL are held equal only under the invariants
# below, written over the exposed registers of both copies ({gold:NAME}, {gate:NAME}); each
# {same:PATTERN} stands for every such register that matches PATTERN being equal in both.
MUTANTS = {
    "109": {
        # with the clock gates' test pin high every record buffer entry loads in every cycle
        "hold": {"scan_en": "1'b0"},
        "free": ["e3_age", "e3_totals", "e3_front", "e3_older", "e3_oldest", "e4_totals", "e4_record",
                 "u_front_rebuild.e4_maximum*", "u_front_rebuild.e5_maximum*", "u_front_rebuild.suffix"],
        "invariants": [
            "{gold:e3_kind} != 2'd2 || {same:e3_*}",
            "!{gold:e4_totals_write} || {same:e4_totals}",
            "!{gold:e4_record_valid} || {same:e4_record}",
            "!{gold:u_front_rebuild.e4_start} || {gold:u_front_rebuild.e4_maximum[0]}[111:0] == {gate:u_front_rebuild.e4_maximum[0]}[111:0]",
            "!{gold:u_front_rebuild.e5_start} || {gold:u_front_rebuild.e5_maximum[0]}[111:0] == {gate:u_front_rebuild.e5_maximum[0]}[111:0]",
            "!{gold:u_front_rebuild.write} || {same:u_front_rebuild.suffix}",
        ],
    },
    "9": {
        # Under zero delay the entry takes its record at the falling edge of the cycle in which it is
        # written, so a read at the next rising edge sees the new record. That is this single-clock
        # reading of the mutant, a write-through of entry 13. The gate's test pin is held low, since
        # with it high every entry loads in every cycle.
        "free": [],
        "hold": {"scan_en": "1'b0"},
        "gate_edits": [("    assign entries[index] = entry;\n",
                        "    assign entries[index] = index == 13 && entry_write ? write_data : entry;\n")],
        # records reserved at issue are those in flight and those in the buffer, at most 64
        "invariants": [
            "8'({gold:u_issue.record_reserved}) == 8'({gold:u_record_buffer.count})"
            " + 8'({gold:e0_kind} >= 2'd2) + 8'({gold:e1_kind} >= 2'd2) + 8'({gold:e2_kind} >= 2'd2)"
            " + 8'({gold:e3_kind} >= 2'd2) + 8'({gold:e4_record_valid}) + 8'({gold:e4_record_release})",
            "{gold:u_issue.record_reserved} <= 7'd64",
            "{gold:u_record_buffer.count} <= 7'd64",
            "6'({gold:u_record_buffer.write_pointer} - {gold:u_record_buffer.read_pointer}) == {gold:u_record_buffer.count}[5:0]",
            "!({gold:u_issue.phase} && {gold:u_issue.record_room}) || {gold:u_issue.record_reserved} <= 7'd63",
            "!({gold:e4_record_valid} && {gold:e4_record_release})",
            "!({gold:e4_record_valid} && {gold:u_record_buffer.count} == 7'd64)",
        ],
    },
    "17": {
        "free": ["u_slot_state.g_slot[100].slot_idle_stored"],
        "rename": ("u_slot_state.g_slot[%d].slot_idle", "u_slot_state.g_slot[%d].slot_idle_stored", 128),
        # Steps issue when the phase is high, so they stand in E3, where they read and write the
        # count, in cycles of high phase. The mutant's stored bit 3 is then true in cycles of low phase.
        "invariants": [
            "{gold:e0_kind} != 2'd2 || !{gold:u_issue.phase}",
            "{gold:e1_kind} != 2'd2 || {gold:u_issue.phase}",
            "{gold:e2_kind} != 2'd2 || !{gold:u_issue.phase}",
            "{gold:e3_kind} != 2'd2 || {gold:u_issue.phase}",
            "{gold:u_slot_state.g_slot[100].slot_idle_stored}[2:0] == {gate:u_slot_state.g_slot[100].slot_idle_stored}[2:0]",
            "!{gold:u_slot_state.g_slot[100].slot_valid} || {gold:u_slot_state.g_slot[100].slot_hit_open}"
            " || {gate:u_slot_state.g_slot[100].slot_idle_stored}[3] =="
            " ({gold:u_slot_state.g_slot[100].slot_idle_stored}[3] ^ {gold:u_issue.phase})",
        ],
    },
}


def run(command, cwd, log):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def prepare_copy(folder, mutant, side, patch):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if side == "gate":
        with open(patch) as handle:
            subprocess.run(["patch", "-s", "-p1"], cwd=folder, stdin=handle, check=True)
    buffer = folder / "rtl" / "slice_record_buffer.sv"
    source = buffer.read_text()
    if source.count(GATED_ENTRY) != 1:
        sys.exit("the record buffer's entries are not written as expected")
    source = source.replace(GATED_ENTRY, ENABLED_ENTRY)
    if side == "gate":
        for old, new in MUTANTS[mutant].get("gate_edits", []):
            if source.count(old) != 1:
                sys.exit("the record buffer does not hold %r" % old)
            source = source.replace(old, new)
    buffer.write_text(source)


def ports(rtlil, module):
    found = []
    inside = False
    for line in rtlil.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        elif inside and line.strip().startswith("wire ") and (" input " in line or " output " in line):
            words = line.split()
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            found.append((words[-1][1:], "input" if " input " in line else "output", width))
    return found


def prove(folder, depth, options=""):
    """Run SymbiYosys on exposed.il and proof_top.sv in folder; 0 only on a passed proof."""
    (folder / "proof.sby").write_text(
        "[options]\nmode prove\ndepth %d\n%s\n[engines]\nsmtbmc yices\n\n[script]\n"
        "read_rtlil exposed.il\nread_verilog -sv -formal proof_top.sv\nprep -top proof_top\n\n"
        "[files]\nexposed.il\nproof_top.sv\n" % (depth, options))
    code = run(["sby", "-f", "proof.sby"], folder, folder / "sby.log")
    status = (folder / "proof" / "status").read_text().strip() if (folder / "proof" / "status").exists() else "none"
    print("sby exit %d, status %s, log %s" % (code, status, folder / "sby.log"))
    return 0 if code == 0 and status.startswith("PASS") else 1


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def expand(text, outputs):
    def replace(match):
        side, name = match.group(1), match.group(2)
        if side in ("gold", "gate"):
            if name not in outputs:
                sys.exit("no register %s to state an invariant on" % name)
            return escape(side + "_" + name)
        pattern = re.compile(re.escape(name).replace(r"\*", ".*") + "$")
        pairs = ["%s == %s" % (escape("gold_" + port), escape("gate_" + port)) for port in outputs if pattern.match(port)]
        if not pairs:
            sys.exit("no register matches %s" % name)
        return "(" + " && ".join(pairs) + ")"
    return re.sub(r"\{(gold|gate|same):([^}]+)\}", replace, text)


def write_top(folder, gold_ports, mutant):
    free_patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in mutant["free"]]
    outputs = [name for name, direction, width in gold_ports if direction == "output"]
    inputs = [(name, width) for name, direction, width in gold_ports if direction == "input"]
    lines = ["module proof_top ("]
    lines.append(",\n".join("  input logic [%d:0] %s" % (width - 1, escape("in_" + name)) for name, width in inputs))
    lines.append(");")
    for side in ("gold", "gate"):
        for name, direction, width in gold_ports:
            if direction == "output":
                lines.append("  logic [%d:0] %s;" % (width - 1, escape(side + "_" + name)))
        connections = []
        for name, direction, width in gold_ports:
            signal = ("in_" if direction == "input" else side + "_") + name
            connections.append("    .%s(%s)" % (escape(name), escape(signal)))
        lines.append("  %s u_%s (\n%s\n  );" % (side, side, ",\n".join(connections)))
    held = ["%s == %s" % (escape("gold_" + name), escape("gate_" + name))
            for name in outputs if not any(pattern.match(name) for pattern in free_patterns)]
    free = len(outputs) - len(held)
    invariants = [expand(text, outputs) for text in mutant["invariants"]]
    for name, value in mutant.get("hold", {}).items():
        lines.append("  always @* assume (%s == %s);" % (escape("in_" + name), value))
    lines.append("  always @* begin")
    for index, check in enumerate(held + invariants):
        lines.append("    check_%d: assert (%s);" % (index, check))
    lines.append("  end")
    lines.append("endmodule")
    (folder / "proof_top.sv").write_text("\n".join(lines) + "\n")
    return len(held), free, len(invariants)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["plain"])
    parser.add_argument("--patch", help="another patch to prove, with no invariants (mutant plain)")
    parser.add_argument("--out", default=str(ROOT / "build" / "slice_tests" / "proofs"))
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    if args.mutant == "plain":
        if not args.patch:
            sys.exit("mutant plain needs --patch")
        MUTANTS["plain"] = {"free": [], "invariants": []}
    patch = Path(args.patch).resolve() if args.patch else PROOFS / ("slice_mutant_%s.patch" % args.mutant)
    mutant = MUTANTS[args.mutant]
    folder = Path(args.out).resolve() / ("mutant_" + args.mutant)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # both copies, flattened, with assertions of the RTL left out
    for side in ("gold", "gate"):
        copy = folder / side
        copy.mkdir()
        prepare_copy(copy, args.mutant, side, patch)
        script = ("read_slang %s %s --top swag_slice; hierarchy -top swag_slice; chformal -remove; proc; "
                  "flatten; memory -nordff -nomap; memory_map; opt_clean; rename swag_slice %s; write_rtlil ../%s.il"
                  % (PROOFS / "slice_proof_models.sv", " ".join(SLICE_FILES), side, side))
        if run(["yosys", "-q", "-p", script], copy, folder / (side + ".log")):
            sys.exit("reading the %s copy failed, see %s" % (side, folder / (side + ".log")))

    # Both copies start with every register at zero. Every register and the macros' pins become ports. The clock gate cells drive
    # nothing once the entries take enables.
    commands = ["read_rtlil gold.il", "read_rtlil gate.il"]
    if "rename" in mutant:
        old, new, count = mutant["rename"]
        commands.append("cd gold")
        commands += ["rename %s %s" % (old % index, new % index) for index in range(count)]
        commands.append("cd ..")
    commands += [
        "delete t:ICGx1_ASAP7_75t_R",
        "setundef -init -zero",
        "expose -dff t:$dff %co:+[Q] w:* %i",
        "expose -evert t:proof_pins_*",
        "write_rtlil exposed.il",
    ]
    if run(["yosys", "-q", "-p", "; ".join(commands)], folder, folder / "expose.log"):
        sys.exit("exposing the registers failed, see %s" % (folder / "expose.log"))
    gold_ports = ports(folder / "exposed.il", "gold")
    gate_ports = ports(folder / "exposed.il", "gate")
    if sorted(gold_ports) != sorted(gate_ports):
        missing = set(gold_ports) ^ set(gate_ports)
        sys.exit("the two copies expose unlike ports: %s" % sorted(missing)[:10])
    held, free, invariants = write_top(folder, gold_ports, mutant)
    print("%d registers and ports held equal in every cycle, %d under %d invariants" % (held, free, invariants))

    sys.exit(prove(folder, args.depth))


if __name__ == "__main__":
    main()
