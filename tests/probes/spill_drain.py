#!/usr/bin/env python3
"""For each drain that the bench failed, how the cycles from the watermark beat to tlast split.

usage: spill_drain.py BENCH_LOG PROBE_CSV
"""
import csv
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    failures = []
    with open(sys.argv[1]) as log:
        for line in log:
            found = re.match(r"BENCH FAIL cycle (\d+): (\d+) records drained in (\d+) cycles", line)
            if found:
                end, records, drain = (int(value) for value in found.groups())
                failures.append((end - drain, end, records))
    if not failures:
        sys.exit("spill_drain: the bench log holds no failed drain")

    with open(sys.argv[2]) as table:
        rows = {int(row["edge"]): row for row in csv.DictReader(table)}

    for start, end, records in failures:
        edges = range(start, end + 1)
        missing = [edge for edge in range(start, end + 2) if edge not in rows]
        if missing:
            sys.exit(f"spill_drain: the probe has no row for edge {missing[0]}")
        spills = sum(rows[edge]["spill_port"] == "1" for edge in edges)
        owed = int(rows[start + 1]["owed"])
        print(f"drain of {records} records, edges {start} to {end}: spill port busy in {spills} of {len(edges)}, "
              f"{owed} spill records owed after the watermark beat's edge")
        for s in range(8):
            taken = [edge for edge in edges if rows[edge][f"close{s}"] == "1"]
            if not taken:
                print(f"  slice {s}: no close taken")
                continue
            ahead = range(start, taken[0])
            events = sum(rows[edge][f"event{s}"] == "1" for edge in ahead)
            waiting = sum(rows[edge][f"no_room{s}"] == "1" for edge in ahead)
            print(f"  slice {s}: close taken at {taken[0]}, {events} events issued ahead of it, "
                  f"{waiting} cycles with an event at the head and no spill room")


if __name__ == "__main__":
    main()
