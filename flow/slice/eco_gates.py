"""Keep the patched netlist's registers on the clock gates that clock them in the base netlist.

Each synthesis numbers its clock gates afresh and may share registers of one enable among its gates
in another way, while the layout's netlist update pairs gates by name. A register that the base
clocks from a gate with the same enable net in the patched netlist is moved back to that gate, a
gate left without registers is dropped, and a gate whose registers the base clocks otherwise gets a
new name; the others take the name of the base gate that clocked most of their registers. Prints lines "move REGISTER GATE", "drop GATE" and "rename GATE NAME".
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read(path):
    gates, enables, clocks, names = {}, {}, {}, {}
    for master, name, pins in INSTANCE.findall(open(path).read()):
        name = name.lstrip("\\")
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if master.startswith("ICG"):
            gates[connections["GCLK"]] = name
            enables[name] = connections["ENA"]
        elif "CLK" in connections and master.startswith(("DFF", "SDF")):
            register = SUFFIX.sub("", name)
            clocks[register] = connections["CLK"]
            names[register] = name
    registers = {register: gates.get(net) for register, net in clocks.items()}
    return registers, enables, names


def main(base_path, patched_path):
    base, _, _ = read(base_path)
    patched, enables, names = read(patched_path)

    for register, gate in sorted(patched.items()):
        home = base.get(register)
        if gate and home and home != gate and home in enables and enables[home] == enables[gate]:
            print("move", names[register], home)
            patched[register] = home

    members = {}
    for register, gate in patched.items():
        if gate:
            members.setdefault(gate, []).append(register)
    claims = {}
    for gate in sorted(enables):
        if gate not in members:
            print("drop", gate)
            continue
        votes = Counter(base[register] for register in members[gate] if base.get(register))
        if votes:
            home, count = votes.most_common(1)[0]
            if count * 2 > len(members[gate]) or count == sum(votes.values()):
                claims.setdefault(home, []).append((count, gate))
    names = {}
    for home, gates in claims.items():
        names[max(gates)[1]] = home
    for gate in sorted(members):
        name = names.get(gate, "eco_" + gate)
        if name != gate:
            print("rename", gate, name)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
