#!/usr/bin/env python3
"""Counts the violations in a KLayout report database of the antenna deck."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--label", default="antenna")
    options = parser.parse_args()
    try:
        root = ElementTree.parse(options.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: {options.label}: report not read ({error})")
        return 1
    listed = root.find("categories")
    categories = [] if listed is None else [category.findtext("name") for category in listed.iter("category")]
    if not categories:
        print(f"ANTENNA FAIL: {options.label}: the report lists no rule, so the deck did not run")
        return 1
    counts = {name: 0 for name in categories}
    items = root.find("items")
    for item in ([] if items is None else items.iter("item")):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    for name, count in sorted(counts.items()):
        print(f"rule {name}: {count}")
    if total:
        print(f"ANTENNA FAIL: {options.label}: {total} violations in {len(categories)} rules")
        return 1
    print(f"ANTENNA PASS: {options.label}: no violation in {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
