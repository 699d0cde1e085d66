#!/usr/bin/env python3
"""Verdict of the clear-arc check over its corners' tables and session logs."""

import argparse
import collections
import re
import sys

CHECKS = {"slow": "setup", "fast": "hold"}
CLASSES = (
    ("a", "(a) cleared by the same reset, or a clock gate of such registers alone"),
    ("b", "(b) met as a one-cycle path"),
    ("c", "(c) don't-care in the interface"),
    ("none", "in no class"),
)
KINDS = {"register", "clock gate", "port", "macro", "cell"}
ENDPOINT_HEADER = ["class", "slack", "endpoint", "kind", "endpoint_domain", "startpoint",
                   "start_domain", "clear_pin", "dont_care"]
ARC_HEADER = ["pin", "cell", "domain"]

Row = collections.namedtuple("Row", ["cls"] + ENDPOINT_HEADER[1:])


class Verdict:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1


def read_table(path, header, end_pattern, verdict, label):
    """Rows of a table whose last line gives its row count; None if unusable."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict.fail(f"{label}: report missing ({error.strerror}: {path})")
        return None
    if not lines:
        verdict.fail(f"{label}: empty report {path}")
        return None
    if lines[0].split("\t") != header:
        verdict.fail(f"{label}: {path}:1: unparsed header: {lines[0]}")
        return None
    rows = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            verdict.fail(f"{label}: {path}:{number}: line after the end line: {line}")
            return None
        match = re.fullmatch(end_pattern, line)
        if match:
            end = match
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            verdict.fail(f"{label}: {path}:{number}: unparsed line: {line}")
            return None
        rows.append((number, fields))
    if end is None:
        verdict.fail(f"{label}: {path} has no end line, so it was cut short")
        return None
    if int(end.group(1)) != len(rows):
        verdict.fail(f"{label}: {path} ends with {end.group(1)} rows and holds {len(rows)}")
        return None
    return rows, end


def parse_slack(text):
    if text == "unconstrained":
        return None
    return float(text)


def group_of(row):
    """Endpoint name without bit indices, cell suffix or pin, so that a bus is one line."""
    if row.kind == "register":
        name = row.endpoint.rsplit("/", 1)[0]
    else:
        name = row.endpoint
    name = re.sub(r"\$\S*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def path_text(row):
    return f"from {row.startpoint} through {row.clear_pin} to {row.endpoint}"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def count_text(entries):
    endpoints = len({row.endpoint for row, _ in entries})
    return f"{plural(len(entries), 'path')} to {plural(endpoints, 'endpoint')}"


def slack_text(slack):
    return "unconstrained" if slack is None else f"{slack:.3f} ns"


def slack_key(item):
    return float("inf") if item[1] is None else item[1]


def check_log(folder, corner, verdict):
    label = f"{corner} {CHECKS[corner]}"
    path = f"{folder}/{corner}.log"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict.fail(f"{label}: session log missing ({error.strerror}: {path})")
        return
    finished = False
    unmatched = []
    for line in lines:
        if line.startswith("FAIL "):
            verdict.fail(f"{label}: {line[5:]}")
        if re.match(rf"clear arcs {corner}: (tables written|\d+ failures)", line):
            finished = True
        if line.startswith("Error"):
            verdict.fail(f"{label}: the timer stopped: {line}")
        if re.match(r"Warning (36[0-9]|471|16[0-9]{2}):", line):
            unmatched.append(line)
    if unmatched:
        verdict.fail(f"{label}: {len(unmatched)} constraints or parasitics match nothing, such as: {unmatched[0]}")
    if not finished:
        verdict.fail(f"{label}: the session did not finish ({path})")


def check_arcs(folder, corner, verdict):
    label = f"{corner} {CHECKS[corner]}"
    path = f"{folder}/{corner}.arcs.tsv"
    table = read_table(path, ARC_HEADER, r"# end (\d+) pins", verdict, label)
    if table is None:
        return
    rows, _ = table
    if not rows:
        verdict.fail(f"{label}: no clear or preset arc timed")
        return
    by_cell = collections.Counter(fields[1] for _, fields in rows)
    by_domain = collections.Counter(fields[2] for _, fields in rows)
    cells = ", ".join(f"{count} {cell}" for cell, count in by_cell.most_common())
    domains = ", ".join(f"{count} {domain}" for domain, count in by_domain.most_common())
    print(f"{label} arcs timed: {len(rows)} clear and preset pins; by cell {cells}; by reset domain {domains}; listed in {path}")


def check_endpoints(folder, corner, verdict):
    label = f"{corner} {CHECKS[corner]}"
    path = f"{folder}/{corner}.endpoints.tsv"
    table = read_table(path, ENDPOINT_HEADER, r"# end (\d+) endpoints, (setup|hold)", verdict, label)
    if table is None:
        return
    lines, end = table
    if end.group(2) != CHECKS[corner]:
        verdict.fail(f"{label}: {path} holds {end.group(2)} paths")
    if not lines:
        verdict.fail(f"{label}: no path through a clear or preset arc in {path}")
        return

    members = {name: [] for name, _ in CLASSES}
    for number, fields in lines:
        row = Row(*fields)
        where = f"{path}:{number}"
        try:
            slack = parse_slack(row.slack)
        except ValueError:
            verdict.fail(f"{label}: {where}: unparsed slack {row.slack}")
            continue
        if row.cls not in members or row.kind not in KINDS:
            verdict.fail(f"{label}: {where}: unparsed class or kind: {row.cls} {row.kind}")
            continue
        if row.cls == "a" and (row.kind not in ("register", "clock gate") or row.endpoint_domain != row.start_domain):
            verdict.fail(f"{label}: {where}: class (a) but the endpoint's clear comes from {row.endpoint_domain}")
        if row.cls == "b" and (slack is None or slack < 0):
            verdict.fail(f"{label}: {where}: class (b) with slack {row.slack}")
        if row.cls == "c" and row.dont_care == "-":
            verdict.fail(f"{label}: {where}: class (c) without a pattern")
        members[row.cls].append((row, slack))

    for name, title in CLASSES:
        entries = sorted(members[name], key=slack_key)
        if not entries:
            print(f"{label} {title}: no path")
            continue
        worst, slack = entries[0]
        print(f"{label} {title}: {count_text(entries)}, worst slack {slack_text(slack)} {path_text(worst)}")

    groups = collections.defaultdict(list)
    for row, slack in members["none"]:
        groups[group_of(row)].append((row, slack))
    ordered = sorted(groups.items(), key=lambda item: slack_key(min(item[1], key=slack_key)))
    for group, entries in ordered:
        worst, slack = min(entries, key=slack_key)
        verdict.fail(f"{label}: {group}, {count_text(entries)} in no class, worst slack {slack_text(slack)} {path_text(worst)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="report folder of the timing sessions")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CHECKS))
    parser.add_argument("--label", default="clear arcs")
    arguments = parser.parse_args()

    verdict = Verdict()
    print(f"{arguments.label}: paths from the reset synchronizers' second stages through clear and preset arcs to Q, "
          "which sign-off does not time; paths that end at a clear pin are sign-off's recovery and removal checks")
    for corner in arguments.corners:
        check_log(arguments.folder, corner, verdict)
        check_arcs(arguments.folder, corner, verdict)
        check_endpoints(arguments.folder, corner, verdict)
    if verdict.failures:
        print(f"CLEAR-ARCS FAIL: {arguments.label}: {verdict.failures} failures")
        return 1
    print(f"CLEAR-ARCS PASS: {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
