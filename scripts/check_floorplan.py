#!/usr/bin/env python3
"""Holds a placed design to the floorplan and scan targets of its level.

Exits 0 when every target is met, and 1 on any miss, on a missing input and on a line of
the DEF, LEF or settings that it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

# targets
SLICE_UTILIZATION = 0.54
SLICE_UTILIZATION_TOLERANCE = 0.03
SLICE_ASPECT_LIMIT = 1.10
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 12.0
CHAIN_BALANCE = 0.10
SLICE_CHAINS = 4
TOP_CHAINS = 8
SLICE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
TOP_SUPPLY_LAYER = 9
EDGE_REACH_UM = 1.0
CLOCK_CENTER_SHARE = 0.05

SLICE_PIN_SIDES = [
    (r"cmd_valid|cmd_data\[\d+\]|cmd_credit", "north"),
    (r"result_(valid|ready|data\[\d+\])|spill_(valid|ready|data\[\d+\])", "north"),
    (r"clk", "south"),
]
TOP_PIN_SIDES = [
    (r"s_axis_ingest_\w+(\[\d+\])?", "west"),
    (r"m_axis_(emit|spill)_\w+(\[\d+\])?", "east"),
    (r"clk", "north"),
]
TRANSPARENT = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FILL = re.compile(r"^(FILLER|DECAP)\w*$")
LAYER = re.compile(r"^M(\d+)$")

# the side that a pin on a given side of the unturned master faces after the DEF orientation
TURNS = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def layer_number(name):
    match = LAYER.match(name)
    if not match:
        raise Failure(f"unknown layer {name}")
    return int(match.group(1))


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            if not Path(path).is_file():
                raise Failure(f"no LEF {path}")
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        properties = False
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 2 and words[1] in self.macros:
                macro = None
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unread size: {raw.strip()}")
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif key == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macro["pins"].pop(pin, None)
            elif key == "RECT" and pin is not None and pin in macro["pins"]:
                try:
                    macro["pins"][pin].append(tuple(float(value) for value in words[-4:]))
                except ValueError:
                    raise Failure(f"{path}:{number}: unread rectangle: {raw.strip()}")
        for name, entry in self.macros.items():
            if entry["size"] is None:
                raise Failure(f"{path}: macro {name} has no SIZE")

    def size(self, master):
        if master not in self.macros:
            raise Failure(f"no LEF gives the master {master}")
        return self.macros[master]["size"]

    def is_block(self, master):
        return self.macros.get(master, {}).get("class") == "BLOCK"

    def pin_side(self, master):
        width, height = self.size(master)
        sides = set()
        for rects in self.macros[master]["pins"].values():
            for x1, y1, x2, y2 in rects:
                gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                sides.add(min(gaps, key=gaps.get))
        if len(sides) != 1:
            raise Failure(f"{master} has its signal pins on {sorted(sides) or 'no'} edges, not on one")
        return sides.pop()


class Def:
    SKIPPED = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "FILLS"}
    READ = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"}
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}

    def __init__(self, path):
        if not Path(path).is_file():
            raise Failure(f"no DEF {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = {}
        self.wire_layers = set()
        readers = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net,
                   "SPECIALNETS": self.special_net, "BLOCKAGES": self.blockage}
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        section = None
        ended = False
        for chunk in text.split(";"):
            tokens = chunk.split()
            if not tokens:
                continue
            if section is not None and tokens[:2] == ["END", section]:
                section = None
                tokens = tokens[2:]
                if not tokens:
                    continue
            key = tokens[0]
            if section in self.SKIPPED:
                continue
            if section is not None:
                if key != "-":
                    raise Failure(f"{path}: unread line in {section}: {' '.join(tokens[:6])}")
                readers[section](tokens)
            elif key in self.SKIPPED or key in self.READ:
                section = key
            elif key == "UNITS":
                self.units = float(tokens[3])
            elif key == "DIEAREA":
                points = self.points(tokens[1:])
                self.die = (min(x for x, _ in points), min(y for _, y in points),
                            max(x for x, _ in points), max(y for _, y in points))
            elif key == "ROW":
                self.row(tokens)
            elif key in self.HEADER:
                continue
            elif tokens == ["END", "DESIGN"]:
                ended = True
                break
            else:
                raise Failure(f"{path}: unread statement {' '.join(tokens[:6])}")
        if self.units is None or self.die is None or not ended:
            raise Failure(f"{path}: no UNITS, DIEAREA or END DESIGN")

    def um(self, value):
        return float(value) / self.units

    def points(self, tokens):
        found = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                found.append((self.um(tokens[index + 1]), self.um(tokens[index + 2])))
                index += 4
            else:
                index += 1
        return found

    def row(self, tokens):
        try:
            x, y = self.um(tokens[3]), self.um(tokens[4])
            count = int(tokens[7])
            step = self.um(tokens[11]) if count > 1 else 0.0
        except (IndexError, ValueError):
            raise Failure(f"{self.path}: unread row {' '.join(tokens)}")
        self.rows.append((x, y, x + count * step, tokens[2]))

    def component(self, tokens):
        entry = {"master": tokens[2], "status": "UNPLACED", "at": None, "orient": None}
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry.update(status=word, at=(self.um(tokens[index + 2]), self.um(tokens[index + 3])),
                             orient=tokens[index + 5])
        self.components[plain(tokens[1])] = entry

    def pin(self, tokens):
        entry = {"direction": None, "use": "SIGNAL", "layers": set(), "at": None}
        for index, word in enumerate(tokens):
            if word == "DIRECTION":
                entry["direction"] = tokens[index + 1]
            elif word == "USE":
                entry["use"] = tokens[index + 1]
            elif word == "LAYER":
                entry["layers"].add(tokens[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["at"] = (self.um(tokens[index + 2]), self.um(tokens[index + 3]))
        self.pins[plain(tokens[1])] = entry

    def net(self, tokens):
        members = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            members.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
            index += 4
        for position in range(index, len(tokens) - 1):
            if tokens[position] in ("ROUTED", "NEW", "FIXED", "COVER") and LAYER.match(tokens[position + 1]):
                self.wire_layers.add(tokens[position + 1])
        self.nets[plain(tokens[1])] = members

    def special_net(self, tokens):
        layers = self.special_layers.setdefault(plain(tokens[1]), set())
        for position in range(len(tokens) - 1):
            if tokens[position] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "LAYER"):
                if LAYER.match(tokens[position + 1]):
                    layers.add(tokens[position + 1])

    def blockage(self, tokens):
        if tokens[1] != "PLACEMENT":
            return
        points = self.points(tokens)
        if len(points) != 2:
            raise Failure(f"{self.path}: unread placement blockage {' '.join(tokens)}")
        (x1, y1), (x2, y2) = points
        soft = "SOFT" in tokens or "PARTIAL" in tokens
        self.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), soft))

    def core(self):
        if not self.rows:
            raise Failure(f"{self.path}: no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + self.row_height())

    def row_height(self):
        if getattr(self, "_row_height", None):
            return self._row_height
        heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(self.rows, key=lambda r: r[1]),
                                                               sorted(self.rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
        if not heights:
            raise Failure(f"{self.path}: rows of one height only, no row pitch")
        self._row_height = heights[0]
        return heights[0]


def read_settings(path):
    """Tcl 'set NAME VALUE' lines or make 'NAME = VALUE' lines, with comments and blank lines."""
    if not Path(path).is_file():
        raise Failure(f"no settings file {path}")
    settings = {}
    tcl = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)$")
    make = re.compile(r"^(?:export\s+)?(\w+)\s*(?:\?|:|\+)?=\s*(.*)$")
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = tcl.match(line) or make.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unread setting: {line}")
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def setting(settings, *names):
    for name in names:
        if name in settings:
            return settings[name]
    raise Failure(f"the settings give none of {', '.join(names)}")


class Checker:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.misses = []
        self.passes = []

    def expect(self, condition, passed, missed):
        (self.passes if condition else self.misses).append(passed if condition else missed)

    def box(self, name):
        entry = self.design.components[name]
        width, height = self.lef.size(entry["master"])
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["at"]
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(name for name, entry in self.design.components.items() if self.lef.is_block(entry["master"]))

    def placed(self):
        unplaced = [name for name, entry in self.design.components.items() if entry["at"] is None]
        self.expect(not unplaced, "every instance is placed",
                    f"{len(unplaced)} instances are unplaced, such as {unplaced[:3]}")

    def side(self, point):
        x1, y1, x2, y2 = self.design.die
        gaps = {"west": point[0] - x1, "east": x2 - point[0], "south": point[1] - y1, "north": y2 - point[1]}
        side = min(gaps, key=gaps.get)
        return side if gaps[side] <= EDGE_REACH_UM else None

    def pin_sides(self, rules):
        for pattern, wanted in rules:
            names = [name for name in self.design.pins if re.fullmatch(pattern, name)]
            if not names:
                self.misses.append(f"no port matches {pattern}")
                continue
            wrong = [name for name in names
                     if self.design.pins[name]["at"] is None or self.side(self.design.pins[name]["at"]) != wanted]
            self.expect(not wrong, f"{len(names)} ports like {names[0]} are on the {wanted} edge",
                        f"{len(wrong)} ports are off the {wanted} edge, such as {wrong[:3]}")

    def layers(self, top_layer, supply_layer, settings_top):
        self.expect(layer_number(settings_top) == top_layer, f"the flow routes signals up to {settings_top}",
                    f"the flow routes signals up to {settings_top}, not M{top_layer}")
        high = sorted(name for name, entry in self.design.pins.items() if entry["use"] not in ("POWER", "GROUND")
                      and any(layer_number(layer) > top_layer for layer in entry["layers"]))
        self.expect(not high, f"every port lies on M{top_layer} or below",
                    f"{len(high)} ports lie above M{top_layer}, such as {high[:3]}")
        wires = sorted(layer for layer in self.design.wire_layers if layer_number(layer) > top_layer)
        self.expect(not wires, f"no signal wire lies above M{top_layer}", f"signal wires lie on {wires}")
        supply = sorted({layer for layers in self.design.special_layers.values() for layer in layers
                         if layer_number(layer) > supply_layer})
        self.expect(not supply, f"the supply grid ends at or below M{supply_layer}", f"supply wires lie on {supply}")

    def keep_out(self, name, halo):
        x1, y1, x2, y2 = self.box(name)
        reach = halo - 0.001
        intruders = [row for row in self.design.rows
                     if row[0] < x2 + reach and row[2] > x1 - reach and row[1] < y2 + reach
                     and row[1] + self.design.row_height() > y1 - reach]
        self.expect(not intruders, f"{name} keeps a {halo:g} um ring free of rows",
                    f"{len(intruders)} rows come within {halo:g} um of {name}")

    def chains(self, count, boundary_chains=None):
        """Traces scan_in[i] to scan_out[i] through scan flops, buffers and the chains of hardened blocks."""
        design = self.design
        loads = {}
        drivers = {}
        for net, members in design.nets.items():
            for instance, pin in members:
                loads.setdefault(net, []).append((instance, pin))
                drivers[(instance, pin)] = net
        port_net = {}
        for net, members in design.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    port_net[pin] = net
        flops = {name for name, entry in design.components.items() if FLOP.match(entry["master"])}
        plain_flops = sorted(name for name in flops if not SCAN_FLOP.match(design.components[name]["master"]))
        self.expect(not plain_flops, "every flop is a scan flop",
                    f"{len(plain_flops)} flops have no scan input, such as {plain_flops[:3]}")
        seen = {}
        lengths = []
        for chain in range(count):
            start = f"scan_in[{chain}]"
            end = f"scan_out[{chain}]"
            if start not in port_net or end not in port_net:
                self.misses.append(f"chain {chain} has no net on {start} or {end}")
                continue
            net = port_net[start]
            length = 0
            steps = 0
            while True:
                steps += 1
                if steps > len(design.components) + 10:
                    self.misses.append(f"chain {chain} runs in a loop")
                    break
                sinks = self.chain_sinks(net, loads, end)
                if len(sinks) != 1:
                    self.misses.append(f"chain {chain} forks or breaks at net {net}: next {sinks[:3]}")
                    break
                instance, pin = sinks[0]
                if instance == "PIN":
                    break
                entry = design.components[instance]
                if SCAN_FLOP.match(entry["master"]):
                    if instance in seen:
                        self.misses.append(f"{instance} is on chains {seen[instance]} and {chain}")
                    seen[instance] = chain
                    length += 1
                    net = drivers.get((instance, "QN"))
                elif boundary_chains is not None and self.lef.is_block(entry["master"]):
                    link = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    length += boundary_chains[int(link.group(1))] if link else 0
                    net = drivers.get((instance, pin.replace("scan_in", "scan_out"))) if link else None
                else:
                    net = None
                if net is None:
                    self.misses.append(f"chain {chain} ends at {instance}/{pin} before {end}")
                    break
            lengths.append(length)
        missing = sorted(flops - set(seen))
        self.expect(not missing, f"every scan flop of this level lies on a chain ({len(seen)})",
                    f"{len(missing)} flops lie on no chain, such as {missing[:3]}")
        if len(lengths) == count and min(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / min(lengths)
            self.expect(spread <= CHAIN_BALANCE, f"{count} chains of {min(lengths)} to {max(lengths)} flops",
                        f"chains of {min(lengths)} to {max(lengths)} flops differ by {100 * spread:.1f}%, "
                        f"over {100 * CHAIN_BALANCE:g}%")
        else:
            self.misses.append(f"chain lengths {lengths} can't be balanced")
        return lengths

    def chain_sinks(self, net, loads, end):
        """Scan inputs on a net, looked for through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin == end:
                        found.append((instance, pin))
                    continue
                master = self.design.components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin))
                elif self.lef.is_block(master) and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append((instance, pin))
                elif TRANSPARENT.match(master) and pin == "A":
                    for (other, other_pin), other_net in self.drivers_of(instance):
                        if other_pin == "Y":
                            pending.append(other_net)
        return found

    def drivers_of(self, instance):
        if not hasattr(self, "_by_instance"):
            self._by_instance = {}
            for net, members in self.design.nets.items():
                for member in members:
                    self._by_instance.setdefault(member[0], []).append((member, net))
        return self._by_instance.get(instance, [])

    def report(self, title):
        for line in self.passes:
            print(f"pass  {line}")
        for line in self.misses:
            print(f"MISS  {line}")
        verdict = "FAIL" if self.misses else "PASS"
        print(f"{title}: {verdict} ({len(self.passes)} met, {len(self.misses)} missed)")
        return not self.misses


def check_slice(args):
    design = Def(args.def_file)
    lef = Lef(args.lef)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    check = Checker(design, lef)
    check.placed()

    # outline and utilization
    x1, y1, x2, y2 = design.die
    aspect = max(x2 - x1, y2 - y1) / min(x2 - x1, y2 - y1)
    check.expect(aspect <= SLICE_ASPECT_LIMIT, f"outline {x2 - x1:.1f} x {y2 - y1:.1f} um is near square",
                 f"outline {x2 - x1:.1f} x {y2 - y1:.1f} um is {aspect:.2f}:1, over {SLICE_ASPECT_LIMIT}:1")
    cx1, cy1, cx2, cy2 = design.core()
    area = sum(lef.size(entry["master"])[0] * lef.size(entry["master"])[1]
               for entry in design.components.values() if not FILL.match(entry["master"]))
    utilization = area / ((cx2 - cx1) * (cy2 - cy1))
    check.expect(abs(utilization - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% is within {100 * SLICE_UTILIZATION_TOLERANCE:g} points of "
                 f"{100 * SLICE_UTILIZATION:g}%",
                 f"utilization {100 * utilization:.1f}% is more than {100 * SLICE_UTILIZATION_TOLERANCE:g} points from "
                 f"{100 * SLICE_UTILIZATION:g}%")

    # macros: orientation, row keep-out and a free pin channel on the pin side
    macros = check.macros()
    check.expect(bool(macros), f"{len(macros)} macros", "no macro")
    halo = float(setting(settings, "MACRO_HALO", "macro_halo"))
    channel = float(setting(settings, "PIN_CHANNEL", "pin_channel"))
    boxes = {name: check.box(name) for name in macros}
    for name in macros:
        entry = design.components[name]
        check.expect(entry["orient"] in ("N", "FN"), f"{name} is turned {entry['orient']}",
                     f"{name} is turned {entry['orient']}; only N (R0) and FN (MY) keep its pins west or east")
        check.keep_out(name, halo)
        side = TURNS.get(entry["orient"], {}).get(lef.pin_side(entry["master"]))
        bx1, by1, bx2, by2 = boxes[name]
        strip = {"west": (bx1 - channel, by1, bx1, by2), "east": (bx2, by1, bx2 + channel, by2)}.get(side)
        if strip is None:
            check.misses.append(f"{name} has its pins on the {side} edge")
            continue
        blocked = [other for other, box in boxes.items() if other != name
                   and box[0] < strip[2] and box[2] > strip[0] and box[1] < strip[3] and box[3] > strip[1]]
        at_edge = strip[0] < x1 - 0.001 or strip[2] > x2 + 0.001
        check.expect(not blocked and not at_edge, f"{name} faces a free {channel:g} um pin channel on the {side}",
                     f"{name} faces {'the die edge' if at_edge else blocked} within {channel:g} um on its pin side")

    check.pin_sides(SLICE_PIN_SIDES)
    check.layers(SLICE_TOP_LAYER, SLICE_TOP_LAYER, setting(settings, "SIGNAL_LAYERS", "max_routing_layer").split("-")[-1])
    check.chains(SLICE_CHAINS)
    return check.report(f"slice {args.def_file}")


def check_top(args):
    design = Def(args.def_file)
    lef = Lef(args.lef)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    check = Checker(design, lef)
    check.placed()

    # outline
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    check.expect(abs(aspect - TOP_ASPECT) <= TOP_ASPECT * TOP_ASPECT_TOLERANCE,
                 f"outline {x2 - x1:.1f} x {y2 - y1:.1f} um is {aspect:.3f}:1",
                 f"outline {x2 - x1:.1f} x {y2 - y1:.1f} um is {aspect:.3f}:1, not {TOP_ASPECT:g}:1")

    # slices: two rows, north R0 and south MX, channels, keep-outs
    slices = check.macros()
    check.expect(len(slices) == TOP_CHAINS, f"{len(slices)} slices", f"{len(slices)} slices, not {TOP_CHAINS}")
    boxes = {name: check.box(name) for name in slices}
    middle = (y1 + y2) / 2
    rows = {"north": [n for n in slices if boxes[n][1] > middle], "south": [n for n in slices if boxes[n][3] < middle]}
    for row, wanted in (("north", "N"), ("south", "FS")):
        members = sorted(rows[row], key=lambda n: boxes[n][0])
        wrong = [n for n in members if design.components[n]["orient"] != wanted]
        check.expect(not wrong and len(members) == TOP_CHAINS // 2,
                     f"{len(members)} slices in the {row} row, all {wanted}",
                     f"{row} row: {len(members)} slices, turned {[design.components[n]['orient'] for n in members]}")
        for west, east in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            check.expect(0 < gap <= CHANNEL_LIMIT_UM, f"channel {west} to {east} is {gap:.2f} um",
                         f"channel {west} to {east} is {gap:.2f} um, not within 0 to {CHANNEL_LIMIT_UM:g}")
            covered = any(not b[4] and b[0] <= boxes[west][2] + 0.001 and b[2] >= boxes[east][0] - 0.001
                          and b[1] <= max(boxes[west][1], boxes[east][1]) + 0.001
                          and b[3] >= min(boxes[west][3], boxes[east][3]) - 0.001 for b in design.blockages)
            check.expect(covered, f"channel {west} to {east} is blocked for placement",
                         f"channel {west} to {east} has no placement blockage")
    if rows["north"] and rows["south"]:
        gap = min(boxes[n][1] for n in rows["north"]) - max(boxes[n][3] for n in rows["south"])
        check.expect(0 < gap <= CHANNEL_LIMIT_UM, f"central channel is {gap:.2f} um",
                     f"central channel is {gap:.2f} um, not within 0 to {CHANNEL_LIMIT_UM:g}")
    halo = float(setting(settings, "slice_halo"))
    for name in slices:
        bx1, by1, bx2, by2 = boxes[name]
        ringed = any(not b[4] and b[0] <= bx1 - halo + 0.001 and b[1] <= by1 - halo + 0.001
                     and b[2] >= bx2 + halo - 0.001 and b[3] >= by2 + halo - 0.001 for b in design.blockages)
        check.expect(ringed, f"{name} has a {halo:g} um placement keep-out",
                     f"{name} has no placement blockage over its {halo:g} um ring")
        check.keep_out(name, halo)

    check.pin_sides(TOP_PIN_SIDES)
    if "clk" in design.pins and design.pins["clk"]["at"]:
        offset = abs(design.pins["clk"]["at"][0] - (x1 + x2) / 2) / (x2 - x1)
        check.expect(offset <= CLOCK_CENTER_SHARE, "clk enters at the middle of the north edge",
                     f"clk lies {100 * offset:.1f}% of the width off the middle")
    check.layers(TOP_TOP_LAYER, TOP_SUPPLY_LAYER, setting(settings, "max_routing_layer"))

    # chains through the slices, whose own chain lengths come from the slice's DEF
    slice_lengths = None
    if args.slice_def:
        inner = Checker(Def(args.slice_def), lef)
        slice_lengths = inner.chains(SLICE_CHAINS)
        if inner.misses:
            check.misses.extend(f"slice: {line}" for line in inner.misses)
    else:
        check.misses.append("no slice DEF, so the chains through the slices can't be counted")
        slice_lengths = [0] * SLICE_CHAINS
    check.chains(TOP_CHAINS, slice_lengths)
    return check.report(f"top {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every master used")
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings of the level")
    parser.add_argument("--slice-def", help="placed DEF of the slice, for the top's chains")
    args = parser.parse_args()
    try:
        if not args.lef or not args.settings:
            raise Failure("give --lef and --settings")
        passed = check_slice(args) if args.level == "slice" else check_top(args)
    except Failure as failure:
        print(f"MISS  {failure}")
        print(f"{args.level}: FAIL (could not run)")
        return 1
    except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"MISS  unreadable input: {type(error).__name__} {error}")
        print(f"{args.level}: FAIL (could not run)")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
