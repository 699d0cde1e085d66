#!/usr/bin/env python3
"""Cut an activity file where the testbench's marker first changes, for the power check."""

import argparse
import os
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def cut(path, name):
    """Copy PATH up to the time of NAME's first change; gives that time after the file opens."""
    marker = None
    depth = 0
    start = None
    initial = None
    with open(path) as source, open(path + ".partial", "w") as target:
        # Header: the marker's identifier
        for line in source:
            target.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and len(words) >= 5 and words[4] == name:
                if marker is not None:
                    fail(f"{path}: two signals {name} in the top scope")
                marker = words[3]
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path}: no $enddefinitions")
        if marker is None:
            fail(f"{path}: no signal {name} in the top scope")

        # Changes up to and at the time of the marker's first change
        time = None
        end = None
        for line in source:
            text = line.strip()
            if text.startswith("#"):
                if end is not None:
                    break
                time = int(text[1:])
                start = time if start is None else start
            elif text and text[0] not in "$bBrR" and text[1:] == marker:
                if initial is None:
                    initial = text[0]
                elif text[0] != initial:
                    end = time
            target.write(line)
    if initial is None:
        fail(f"{path}: {name} has no value")
    if end is None or end == start:
        fail(f"{path}: {name} never changes after the file opens, so the window has no end")
    return end - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="the file, cut in place")
    parser.add_argument("--marker", required=True, help="a signal in the dump's top scope")
    args = parser.parse_args()

    partial = args.vcd + ".partial"
    try:
        span = cut(args.vcd, args.marker)
    except SystemExit:
        if os.path.exists(partial):
            os.remove(partial)
        raise
    os.replace(partial, args.vcd)
    print(f"window: {args.vcd} cut at {args.marker}'s change, {span} time units after it opens")


if __name__ == "__main__":
    main()
