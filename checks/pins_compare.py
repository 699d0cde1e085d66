#!/usr/bin/env python3
"""Compare the PINS section of two DEF files: names, order, direction, use,
layers, shapes and placement, supply pins included."""
import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    match = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no PINS section")
    entries = []
    for block in match.group(2).split("\n    - ")[1:]:
        words = " ".join(block.split())
        entries.append((words.split()[0], words))
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"FAIL {path}: {len(entries)} pins read, the section gives {match.group(1)}")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()
    reference = pins(args.reference)
    layout = pins(args.layout)
    failures = []
    if [name for name, _ in reference] != [name for name, _ in layout]:
        failures.append("pin names or their order differ")
    wanted = dict(reference)
    for name, text in layout:
        if name in wanted and wanted[name] != text:
            failures.append(f"pin {name} differs: {text} against {wanted[name]}")
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    if failures:
        print(f"PINS FAIL: {len(failures)} differences against {args.reference}")
        sys.exit(1)
    print(f"PINS PASS: {len(layout)} pins equal to {args.reference} in order, layers, shapes and places")


if __name__ == "__main__":
    main()
