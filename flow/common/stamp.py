#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching the stamp only when it changes.

usage: stamp.py STAMP INPUT...

An input is a file, whose path and content count, or NAME=VALUE, a setting. make compares
the stamp's date with the stage's output, so a stage runs again only when the content of
its inputs changes, however the files' dates move.
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for item in inputs:
        digest.update(item.encode() + b"\0")
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        elif "=" not in item:
            sys.exit(f"stamp: {item} is neither a file nor a setting")
    line = digest.hexdigest() + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
