#!/usr/bin/env python3
"""Cut a VCD into files of one clock cycle each, for the power check."""

import argparse
import gzip
import os
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--period", type=float, required=True, help="cycle length, ns")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--out", required=True, help="file name stem; cycle N goes to STEM_N.vcd.gz")
    args = parser.parse_args()

    header = []
    scale = None
    with open(args.vcd) as handle:
        for line in handle:
            header.append(line)
            match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", line.strip())
            if match:
                scale = int(match.group(1)) * UNITS[match.group(2)]
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{args.vcd}: no $enddefinitions")
        if scale is None:
            fail(f"{args.vcd}: no $timescale on one line")
        step = round(args.period / scale)

        # Values at the start of each cycle, then its changes
        values = {}
        start = None
        cycle = 0
        written = []
        output = None

        def open_cycle():
            name = f"{args.out}_{cycle:03d}.vcd.gz"
            handle = gzip.open(name, "wt", compresslevel=1)
            handle.writelines(header)
            handle.write(f"#{start + cycle * step}\n$dumpvars\n")
            for identifier, value in values.items():
                handle.write(f"{value}{identifier}\n" if len(value) == 1 else f"{value} {identifier}\n")
            handle.write("$end\n")
            written.append(name)
            return handle

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                    continue
                while cycle < args.cycles and time >= start + (cycle + 1) * step:
                    if output is None:
                        output = open_cycle()
                    output.write(f"#{start + (cycle + 1) * step}\n")
                    output.close()
                    output = None
                    cycle += 1
                if cycle >= args.cycles:
                    break
                if time > start + cycle * step:
                    if output is None:
                        output = open_cycle()
                    output.write(f"#{time}\n")
                continue
            if line[0] in "bBrR":
                value, identifier = line.split()
            else:
                value, identifier = line[0], line[1:]
            values[identifier] = value
            if output is not None:
                output.write(f"{value}{identifier}\n" if len(value) == 1 else f"{value} {identifier}\n")
        if output is not None:
            output.close()
            os.remove(written.pop())
    if len(written) < args.cycles:
        fail(f"{args.vcd}: {len(written)} whole cycles of {args.period} ns, {args.cycles} asked for")
    print(f"cycles: {len(written)} files of {args.period} ns from {args.vcd}")


if __name__ == "__main__":
    main()
