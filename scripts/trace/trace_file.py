"""Read and write port traces.

A trace is a text file written by the testbench's port monitors (tb/trace/):

    trace 1
    port NAME WIDTH          declares a port, before its first value
    CYCLE NAME VALUE         the port's value sampled before rising edge CYCLE, when it changed
    end SCOPE CYCLES         one line per monitor, after every value

VALUE has one hexadecimal digit per four bits, the simulator's x, X, z and Z included.
"""

import re

DIGITS = re.compile(r"^[0-9a-fxXzZ]+$")


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.order = []
        self.changes = {}
        self.cycles = None

    def value_at(self, name, cycle):
        """The port's value at a cycle, or None before its first sample."""
        value = None
        for change_cycle, change_value in self.changes[name]:
            if change_cycle > cycle:
                break
            value = change_value
        return value

    def series(self, name):
        """The port's value in every cycle, as a list."""
        values = [None] * self.cycles
        changes = self.changes[name]
        for index, (cycle, value) in enumerate(changes):
            stop = changes[index + 1][0] if index + 1 < len(changes) else self.cycles
            for each in range(cycle, stop):
                values[each] = value
        return values


def read_trace(path):
    trace = Trace(path)
    ends = {}
    last_cycle = 0
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError("%s: cannot be read (%s)" % (path, error.strerror))
    with handle:
        first = handle.readline()
        if first.strip() != "trace 1":
            raise TraceError("%s:1: not a port trace (first line %r)" % (path, first.strip()))
        for number, line in enumerate(handle, start=2):
            where = "%s:%d" % (path, number)
            fields = line.split()
            if fields and fields[0] == "end":
                if len(fields) != 3 or not fields[2].isdigit():
                    raise TraceError("%s: cannot be read: %r" % (where, line.strip()))
                ends[fields[1]] = int(fields[2])
                continue
            if ends:
                raise TraceError("%s: a line after an end line" % where)
            if fields and fields[0] == "port":
                if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
                    raise TraceError("%s: cannot be read: %r" % (where, line.strip()))
                name = fields[1]
                if name in trace.widths:
                    raise TraceError("%s: port %s declared twice" % (where, name))
                trace.widths[name] = int(fields[2])
                trace.order.append(name)
                trace.changes[name] = []
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise TraceError("%s: cannot be read: %r" % (where, line.strip()))
            cycle, name, value = int(fields[0]), fields[1], fields[2]
            if name not in trace.widths:
                raise TraceError("%s: value of undeclared port %s" % (where, name))
            if len(value) != (trace.widths[name] + 3) // 4 or not DIGITS.match(value):
                raise TraceError("%s: %r is no %d-bit value" % (where, value, trace.widths[name]))
            if cycle < last_cycle:
                raise TraceError("%s: cycle %d after cycle %d" % (where, cycle, last_cycle))
            changes = trace.changes[name]
            if changes and changes[-1][0] == cycle:
                raise TraceError("%s: two values of %s in cycle %d" % (where, name, cycle))
            changes.append((cycle, value))
            last_cycle = cycle
    if not ends:
        raise TraceError("%s: no end line, so the run that wrote it did not finish" % path)
    if len(set(ends.values())) != 1:
        raise TraceError("%s: the monitors end at different cycles: %s" % (
            path, ", ".join("%s %d" % item for item in sorted(ends.items()))))
    trace.cycles = next(iter(ends.values()))
    trace.scopes = sorted(ends)
    if trace.cycles <= last_cycle:
        raise TraceError("%s: a value in cycle %d beyond the end at %d cycles" % (path, last_cycle, trace.cycles))
    return trace


def write_trace(trace, path):
    lines = []
    for name in trace.order:
        for cycle, value in trace.changes[name]:
            lines.append((cycle, trace.order.index(name), "%d %s %s\n" % (cycle, name, value)))
    lines.sort()
    with open(path, "w") as out:
        out.write("trace 1\n")
        for name in trace.order:
            out.write("port %s %d\n" % (name, trace.widths[name]))
        for _, _, text in lines:
            out.write(text)
        for scope in trace.scopes:
            out.write("end %s %d\n" % (scope, trace.cycles))


def handshakes(names):
    """Pairs of valid and ready ports of one handshake, by the name of their common stem."""
    pairs = {}
    for name in names:
        for valid, ready in (("_tvalid", "_tready"), ("_valid", "_ready")):
            if name.endswith(valid):
                stem = name[: -len(valid)]
                if stem + ready in names:
                    pairs[stem] = (name, stem + ready)
    return pairs
