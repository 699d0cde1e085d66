#!/usr/bin/env python3
"""Compares the routed nets of two DEFs: which nets' wiring changed, and the wire length of each."""

import argparse
import re
import sys


def read_nets(path):
    """Net name to (wiring text, wire length in um); special nets are left out."""
    nets = {}
    units = 1000.0
    current = None
    text = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    text = []
                    nets[current] = text
                elif current is not None:
                    text.append(line.strip())
    result = {}
    for name, lines in nets.items():
        wiring = [line for line in lines if re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line)]
        length = 0.0
        for line in wiring:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                px = points[-1][0] if x == "*" else float(x) / units
                py = points[-1][1] if y == "*" else float(y) / units
                points.append((px, py))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                length += abs(x2 - x1) + abs(y2 - y1)
        result[name] = ("\n".join(wiring), length)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True, help="the nets that the change routed again, one a line")
    options = parser.parse_args()
    start = read_nets(options.start)
    final = read_nets(options.final)
    if not start or not final:
        print("FAIL no nets read")
        return 1
    touched = {name.replace("\\", "") for name in open(options.touched).read().split()}
    changed = sorted(name for name in set(start) | set(final)
                     if start.get(name, ("", 0.0))[0] != final.get(name, ("", 0.0))[0])
    print("net before_um after_um touched")
    for name in changed:
        print(f"{name} {start.get(name, ('', 0.0))[1]:.1f} {final.get(name, ('', 0.0))[1]:.1f} "
              f"{'yes' if name in touched else 'no'}")
    before = sum(length for wiring, length in start.values())
    after = sum(length for wiring, length in final.values())
    others = [name for name in changed if name not in touched]
    print(f"nets {len(final)}, wiring changed on {len(changed)}, of them {len(others)} not among the "
          f"{len(touched)} routed again; wire {before:.1f} um before, {after:.1f} um after, "
          f"{after - before:+.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
