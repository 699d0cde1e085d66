#!/usr/bin/env python3
"""Table of the power-up bench's RESULT lines: sequence by view and states."""

import argparse
import collections
import re
import sys

RESULT = re.compile(
    r"^RESULT (?P<sequence>\S+) (?P<view>\S+) (?P<states>\d)-state seed=(?P<seed>\d+) R=(?P<r>\d+) "
    r"axi_low=(?P<axi>\S+) chance=(?P<chance>\S+) copies@R\+2=(?P<copies>\S+) direct@R\+2=(?P<direct>\S+): (?P<outcome>.*)$")
VIEWS = ["rtl", "synth", "final"]


def cell(runs):
    """Outcome of one sequence on one view: runs that stopped, where the AXI
    reset took effect from its pin, how many runs the synchronizer's start
    value put in reset first, and what the copies loaded at R+2."""
    stopped = sum(1 for run in runs if "STOPPED" in run["outcome"])
    silent = sum(1 for run in runs if "AXI silent" in run["outcome"])
    offsets = sorted({int(run["axi"][1:]) for run in runs if run["axi"] != "never"})
    never = any(run["axi"] == "never" for run in runs)
    copies = collections.Counter()
    for run in runs:
        kinds = set(run["copies"].split(","))
        copies["X" if "X" in kinds else "random" if "other" in kinds else "reset"] += 1
    loaded = ", ".join(f"{kind} {count}" for kind, count in sorted(copies.items()))
    verdict = f"{stopped} of {len(runs)} stop" if stopped else f"{len(runs)} write"
    if silent:
        verdict = f"{silent} of {len(runs)} AXI silent" + (f", {stopped} stop" if stopped else "")
    span = "" if not offsets else f"R{offsets[0]:+d}" if len(offsets) == 1 else f"R{offsets[0]:+d} to R{offsets[-1]:+d}"
    span = " or ".join(part for part in (span, "never" if never else "") if part)
    chance = sum(1 for run in runs if run["chance"] != "none")
    return f"{verdict}; axi {span}; early {chance}; copies {loaded}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="runs.txt of powerup-analysis")
    parser.add_argument("--rst", action="store_true", help="a list-table for a run record")
    args = parser.parse_args()

    table = collections.defaultdict(list)
    order = []
    unparsed = 0
    lines = []
    for path in args.runs:
        with open(path) as handle:
            lines.extend(line.strip() for line in handle if line.startswith("RESULT"))
    for line in lines:
        match = RESULT.match(line)
        if not match:
            unparsed += 1
            print(f"unparsed: {line}", file=sys.stderr)
            continue
        run = match.groupdict()
        if run["sequence"] not in order:
            order.append(run["sequence"])
        table[(run["sequence"], run["view"], run["states"])].append(run)
    if not table:
        print("no RESULT lines", file=sys.stderr)
        return 1

    columns = [(view, states) for states in "42" for view in VIEWS
               if any(key[1:] == (view, states) for key in table)]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Sequence")
        for view, states in columns:
            print(f"     - {view}, {states}-state")
        for sequence in order:
            print(f"   * - ``{sequence}``")
            for view, states in columns:
                runs = table.get((sequence, view, states))
                print(f"     - {cell(runs) if runs else 'not run'}")
    else:
        for sequence in order:
            for view, states in columns:
                runs = table.get((sequence, view, states))
                print(f"{sequence:18} {view:6} {states}-state  {cell(runs) if runs else 'not run'}")
    total = sum(len(runs) for runs in table.values())
    stopped = sum(1 for runs in table.values() for run in runs if "STOPPED" in run["outcome"])
    print(f"\n{total} runs, {stopped} with a channel that stopped, {unparsed} lines unparsed")
    return 1 if unparsed else 0


if __name__ == "__main__":
    sys.exit(main())
