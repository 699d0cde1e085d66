#!/usr/bin/env python3
"""Targets that span the two levels: the tile's own clock insertion and the static IR drop of both levels."""

import argparse
import hashlib
import json
import re
import sys

MAX_TILE_INSERTION_NS = 1.3
MAX_IR_DROP_PCT = 3.0


def tile_insertion(report):
    """Largest rise latency in a report_clock_latency listing of the tile's clk."""
    with open(report) as handle:
        text = handle.read()
    match = re.search(r"rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n", text, re.S)
    if not match:
        raise ValueError(f"{report}: no rise latency line")
    return float(match.group(2))


def signoff_figure(report, layout, figure):
    """A figure of a sign-off report, if the report was made on this layout."""
    with open(report) as handle:
        data = json.load(handle)
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if data.get("inputs", {}).get(layout) != digest:
        raise ValueError(f"{report} was not made on the current {layout}")
    if figure not in data.get("figures", {}):
        raise ValueError(f"{report} has no figure {figure}")
    return float(data["figures"][figure])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-latency", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--tile-layout", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-layout", required=True)
    args = parser.parse_args()
    failures = 0

    # Tile insertion from the tile's own run, which the top's tree is built around
    try:
        insertion = tile_insertion(args.tile_latency)
        text = f"tile clock insertion {insertion:.3f} ns in {args.tile_latency}, limit {MAX_TILE_INSERTION_NS} ns"
        if insertion > MAX_TILE_INSERTION_NS:
            print(f"FAIL {text}")
            failures += 1
        else:
            print(f"pass {text}")
    except (OSError, ValueError) as error:
        print(f"FAIL tile clock insertion not measured: {error}")
        failures += 1

    # A tile cell sees the top's drop at the tile's pins plus the tile's own,
    # so the two sign-off figures add up against the rail's limit
    try:
        tile = signoff_figure(args.tile_report, args.tile_layout, "ir_drop_pct")
        top = signoff_figure(args.top_report, args.top_layout, "ir_drop_pct")
        total = tile + top
        text = (f"static IR drop {tile:.3f}% in the tile and {top:.3f}% at the top, "
                f"{total:.3f}% together, limit {MAX_IR_DROP_PCT}% per rail")
        if total > MAX_IR_DROP_PCT:
            print(f"FAIL {text}")
            failures += 1
        else:
            print(f"pass {text}")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL static IR drop of the two levels not added: {error}")
        failures += 1

    if failures:
        print(f"level targets: {failures} failures")
        return 1
    print("level targets: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
