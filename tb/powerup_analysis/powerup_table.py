#!/usr/bin/env python3
"""Grouped outcome table of the power-up analysis for its run record.

Reads the RESULT lines of powerup-analysis (one runs.txt per batch) and
prints a reStructuredText list-table: for each group of sequences, where
the AXI reset took effect and what the copies held at R+2 over the
two-state runs, and each view's outcome in four and in two states. A run's
outcome has one phase or two (after the power-up, then after a reset or
writes in mid-traffic); each phase is counted as it ended. Fails on a
RESULT line it cannot parse or a sequence that no group takes.
"""

import argparse
import collections
import re
import sys

RESULT = re.compile(
    r"^RESULT (?P<seq>\S+) (?P<view>\S+) (?P<states>\d)-state seed=(?P<seed>\d+) R=(?P<r>\d+) "
    r"axi_low=(?P<axi>\S+) chance=(?P<chance>\S+) copies@R\+2=(?P<copies>\S*) "
    r"direct@R\+2=(?P<direct>\S*): (?P<outcome>.*)$")

GROUPS = [
    ("Both low from power-up, ``rst_n`` three edges, ``s_axi_aresetn`` released at R+6; "
     "also at one cycle in three and with a burst at R+1", r"^both_r3"),
    ("The same, ``rst_n`` 4, 5, 8, 12 or 50 edges", r"^both_r(4|5|8|12|50)$"),
    ("``s_axi_aresetn`` low at one edge only, outside the interface", r"^order_r3_d-2$"),
    ("Both low from power-up, ``s_axi_aresetn`` released first or up to R+3 (``rst_n`` 3 and 12 edges)",
     r"^order_r(3_d(-1|[0-3])|12_d(-[1-48]|[0-3]))$"),
    ("Both low from power-up, ``s_axi_aresetn`` released at R+4 to R+16", r"^order_r(3|12)_d(4|5|8|16)$"),
    ("``s_axi_aresetn`` high at power-up, asserted from T+1 or T+2", r"^late_r(3|12)_t[12]$"),
    ("``s_axi_aresetn`` high at power-up, asserted from R to R+200 (also at one cycle in three, "
     "and with a burst at R+1)", r"^late_r(3|12)_r"),
    ("AXI reset alone at power-up (the core never reset), outside the interface", r"^axi_alone"),
    ("Core reset alone at power-up (the register file never reset, every setting written), "
     "outside the interface", r"^core_alone"),
    ("Core reset alone in mid-traffic (3 and 12 edges, four offsets)", r"^mid_core"),
    ("AXI reset alone in mid-traffic (four offsets), settings written again", r"^mid_axi"),
    ("Register file's settings forced to random values at R+1 to R+3 (RTL only)", r"^force_"),
    ("30 or 100 random legal writes in mid-traffic, then sane settings, tracking off or on", r"^fuzz"),
]
VIEWS = [("rtl", "RTL"), ("synth", "Synthesized"), ("final", "Routed")]


def phase(text):
    if "STOPPED" in text:
        return "stop"
    if "AXI silent" in text:
        return "AXI silent"
    if "writing" in text:
        return "write"
    raise ValueError(f"no outcome in '{text}'")


def label(run):
    """'write', 'stop', or 'stop, then write' for a run of two phases."""
    return ", then ".join(phase(part) for part in run["outcome"].split("; "))


def verdict(runs):
    if not runs:
        return "not run"
    counts = collections.Counter(label(run) for run in runs)
    if len(counts) == 1:
        return f"{next(iter(counts))} ({len(runs)})"
    return ", ".join(f"{text} {count}" for text, count in counts.most_common())


def offsets(runs):
    values = sorted({int(run["axi"][1:]) for run in runs if run["axi"] != "never"})
    never = sum(1 for run in runs if run["axi"] == "never")
    text = "" if not values else (f"R{values[0]:+d}" if len(values) == 1
                                  else f"R{values[0]:+d} to R{values[-1]:+d}")
    if never:
        text = (text + ", " if text else "") + f"never in {never}"
    return text


def copies(runs):
    counts = collections.Counter()
    for run in runs:
        kinds = set(run["copies"].split(","))
        counts["X" if "X" in kinds else "random" if "other" in kinds
               else "reset" if "reset" in kinds else "not probed"] += 1
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="runs.txt files of powerup-analysis")
    args = parser.parse_args()
    runs, unparsed = [], 0
    for path in args.runs:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("RESULT"):
                    continue
                match = RESULT.match(line.strip())
                if match:
                    runs.append(match.groupdict())
                else:
                    unparsed += 1
                    print(f"unparsed: {line.strip()}", file=sys.stderr)
    if not runs or unparsed:
        print(f"{len(runs)} runs, {unparsed} lines unparsed", file=sys.stderr)
        return 1
    taken = {run["seq"] for _, pattern in GROUPS for run in runs if re.search(pattern, run["seq"])}
    left = sorted({run["seq"] for run in runs} - taken)
    if left:
        print(f"sequences in no group: {' '.join(left)}", file=sys.stderr)
        return 1
    print(".. list-table::\n   :header-rows: 1\n   :widths: 34 14 12 14 14 14\n")
    print("   * - Sequences\n     - AXI reset takes effect (two states)\n     - Copies at R+2 (two states)")
    for _, name in VIEWS:
        print(f"     - {name}: four states; two states")
    for text, pattern in GROUPS:
        group = [run for run in runs if re.search(pattern, run["seq"])]
        two = [run for run in group if run["states"] == "2"]
        print(f"   * - {text}\n     - {offsets(two)}\n     - {copies(two)}")
        for view, _ in VIEWS:
            four_v = [run for run in group if run["view"] == view and run["states"] == "4"]
            two_v = [run for run in group if run["view"] == view and run["states"] == "2"]
            print(f"     - {verdict(four_v)}; {verdict(two_v)}")
    print(f"\n{len(runs)} runs: {sum(1 for r in runs if r['states'] == '4')} in four states, "
          f"{sum(1 for r in runs if r['states'] == '2')} in two", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
