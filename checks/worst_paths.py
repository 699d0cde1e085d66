#!/usr/bin/env python3
"""Write runs/worst_paths.rst from the timer's path reports of checks/worst_paths.tcl."""

import argparse
import hashlib
import re
import sys

WIRE_SHARE = 0.30
CLOCK_FLOOR = 0.020
NUMBER = r"-?\d+(?:\.\d+)?"
EDGE_ROW = re.compile(rf"^((?:\s*{NUMBER})+)\s+([\^v])\s+(.*)$")
LABEL_ROW = re.compile(rf"^((?:\s*{NUMBER})+)\s+([a-z].*)$")
LABELS = {
    "clock source latency", "clock uncertainty", "clock reconvergence pessimism",
    "data arrival time", "data required time", "input external delay", "output external delay",
    "max_delay", "min_delay",
}
CHECK_LABEL = re.compile(r"^(?:library|clock gating) (setup|hold|recovery|removal) time$")


CHECK_NAMES = {"setup": "setup", "hold": "hold", "setupreg": "setup (register paths)"}


class Unparsed(Exception):
    pass


class Row:
    def __init__(self, numbers, edge, text):
        self.numbers = numbers
        self.edge = edge
        self.text = text
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.pin = None
        self.cell = None
        if edge:
            match = re.match(r"^(\S+) \((\S+)\)$", text)
            if match:
                self.pin, self.cell = match.groups()

    @property
    def instance(self):
        if self.pin is None or self.cell in ("in", "out"):
            return None
        return self.pin.rsplit("/", 1)[0]

    @property
    def port(self):
        return self.cell in ("in", "out")

    @property
    def driver(self):
        return len(self.numbers) == 5


def parse_row(line):
    match = EDGE_ROW.match(line)
    if match:
        numbers, edge, text = match.groups()
        return Row([float(value) for value in numbers.split()], edge, text.strip())
    match = LABEL_ROW.match(line)
    if match:
        numbers, text = match.groups()
        return Row([float(value) for value in numbers.split()], None, text.strip())
    return None


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint: "):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def parse_path(lines):
    path = {"start": lines[0].split()[1], "rows": [], "slack": None}
    table = False
    for line in lines[1:]:
        stripped = line.strip()
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            path["type"] = line.split(": ", 1)[1]
        elif line.startswith("Fanout"):
            table = True
        elif not table or not stripped or set(stripped) == {"-"}:
            continue
        elif re.match(rf"^{NUMBER}\s+slack \((MET|VIOLATED)\)$", stripped):
            path["slack"] = float(stripped.split()[0])
            break
        else:
            row = parse_row(line)
            if row is None:
                raise Unparsed(f"unparsed line in the path from {path['start']}: {stripped}")
            if row.edge is None and row.text not in LABELS and not CHECK_LABEL.match(row.text) \
                    and not re.match(r"^clock \S+ \((rise|fall) edge\)$", row.text):
                raise Unparsed(f"unknown line in the path from {path['start']}: {stripped}")
            path["rows"].append(row)
    for key in ("end", "group", "type", "slack"):
        if path.get(key) is None:
            raise Unparsed(f"the path from {path['start']} has no {key}")
    return measure(path)


def measure(path):
    rows = path["rows"]
    texts = [row.text for row in rows]
    if "data arrival time" not in texts or "data required time" not in texts:
        raise Unparsed(f"the path from {path['start']} has no arrival or required time")
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time")
    launch = rows[:arrival_at]
    capture = rows[arrival_at + 1:required_at + 1]

    # Launch: the clock up to the startpoint's clock pin, or a port's budget
    launch_edge = launch[0].time
    external = [index for index, row in enumerate(launch) if row.text == "input external delay"]
    if external:
        first = external[0]
        path["launch_latency"] = None
        data_begin = launch[first].time - launch[first].delay
        data = launch[first:]
    else:
        clock_pins = [index for index, row in enumerate(launch) if row.instance == path["start"]]
        if not clock_pins:
            raise Unparsed(f"no clock pin of {path['start']} in its path")
        first = clock_pins[0]
        path["launch_latency"] = launch[first].time - launch_edge
        data_begin = launch[first].time
        data = launch[first + 1:]

    cell = wire = outside = 0.0
    cells = 0
    pins = [row for row in data if row.pin]
    for row in data:
        if row.text == "input external delay" or (row.port and row.driver):
            outside += row.delay
        elif row.pin and row.driver:
            cell += row.delay
            if row.instance != path["start"]:
                cells += 1
        elif row.pin:
            wire += row.delay
    arrival = rows[arrival_at].time
    if abs(data_begin + outside + cell + wire - arrival) > 0.002 + 0.0001 * len(data):
        raise Unparsed(f"the delays of the path from {path['start']} do not add up to its arrival {arrival}")
    path["first_pin"] = pins[0] if pins else None
    path["last_pin"] = pins[-1] if pins else None

    # Capture: the clock up to the endpoint's clock pin, or a port's budget
    capture_edge = capture[0].time
    capture_pins = [row for row in capture if row.pin]
    labels = {row.text: row for row in capture if not row.pin}
    if "output external delay" in labels or not capture_pins:
        path["capture_latency"] = None
    else:
        path["capture_latency"] = capture_pins[-1].time - capture_edge
    crpr = labels.get("clock reconvergence pessimism")
    path["crpr"] = crpr.delay if crpr else 0.0
    checks = [CHECK_LABEL.match(row.text).group(1) for row in capture if CHECK_LABEL.match(row.text)]
    gating = any(row.text.startswith("clock gating") for row in capture)
    path["check"] = (checks[0] if checks else "path delay") + (" (clock gate)" if gating else "")

    path["cell"] = cell
    path["wire"] = wire
    path["outside"] = outside
    path["cells"] = cells
    if path["launch_latency"] is None or path["capture_latency"] is None:
        path["skew"] = None
    else:
        path["skew"] = path["capture_latency"] + path["crpr"] - path["launch_latency"]
    path["limit"] = classify(path)
    return path


def classify(path):
    macros = {row.cell for row in (path["first_pin"], path["last_pin"]) if row}
    if any(name.startswith("RM_IHPSG13") for name in macros):
        return "SRAM"
    if "trg_channel" in macros:
        return "tile"
    if path["first_pin"].port or path["last_pin"].port:
        return "port budget"
    if path["skew"] is not None:
        against = -path["skew"] if path["type"] == "max" else path["skew"]
        if against >= max(path["slack"], CLOCK_FLOOR):
            return "clock"
    inside = path["cell"] + path["wire"]
    if inside > 0 and path["wire"] >= WIRE_SHARE * inside:
        return "wire"
    return "logic depth"


def read_session(args):
    level, mode, corner, check, count, prefix = args
    with open(prefix + ".log") as handle:
        log = handle.read()
    agreement = re.search(rf"^pass {check} worst slack (\S+) ns, sign-off (\S+) ns .*, (\S+) ps apart", log, re.M)
    if not agreement:
        raise Unparsed(f"{prefix}.log: no passing agreement with sign-off")
    with open(prefix + ".rpt") as handle:
        paths = [parse_path(lines) for lines in split_paths(handle.read())]
    paths.sort(key=lambda path: path["slack"])
    paths = paths[:int(count)]
    if len(paths) < int(count):
        raise Unparsed(f"{prefix}.rpt: {len(paths)} paths, {count} wanted")
    ours, theirs, apart = (float(value) for value in agreement.groups())
    if check == "setupreg":
        # Register to register: a subset of the paths, so no better than the worst
        if paths[0]["slack"] < ours - 0.0005:
            raise Unparsed(f"{prefix}.rpt: register path {paths[0]['slack']} below the worst slack {ours}")
        for path in paths:
            if path["first_pin"].port or path["last_pin"].port or path["check"] != "setup":
                raise Unparsed(f"{prefix}.rpt: the path from {path['start']} is no register-to-register setup path")
    elif abs(paths[0]["slack"] - ours) > 0.0005:
        raise Unparsed(f"{prefix}.rpt: worst path {paths[0]['slack']} against the worst slack {ours}")
    return {"level": level, "mode": mode, "corner": corner, "check": check, "paths": paths,
            "ours": ours, "theirs": theirs, "apart": apart}


def ns(value):
    return "n/a" if value is None else f"{value:+.3f}"


def path_table(paths, first_column):
    lines = [".. list-table::", "   :header-rows: 1", "",
             f"   * - {first_column}", "     - Start", "     - End", "     - Check", "     - Slack, ns",
             "     - Cells", "     - Cell delay, ns", "     - Wire delay, ns", "     - Skew, ns", "     - Limit"]
    for key, path in paths:
        lines += [f"   * - {key}",
                  f"     - ``{path['first_pin'].pin}``",
                  f"     - ``{path['last_pin'].pin}``",
                  f"     - {path['check']}",
                  f"     - {path['slack']:+.3f}",
                  f"     - {path['cells']}",
                  f"     - {path['cell']:.3f}",
                  f"     - {path['wire']:.3f}",
                  f"     - {ns(path['skew'])}",
                  f"     - {path['limit']}"]
    return lines + [""]


def revision(liberty):
    with open(liberty) as handle:
        for line in handle:
            match = re.search(r"revision\s*:\s*\"\$Revision: (\S+) \$\"", line)
            if match:
                return match.group(1)
    raise Unparsed(f"{liberty}: no revision")


def write(sessions, layouts, revisions, out):
    lines = [
        "Worst paths of the signed-off layouts",
        "=====================================",
        "",
        ".. Generated by ``make worst-paths`` with checks/worst_paths.tcl and",
        "   checks/worst_paths.py; edit those and run the target again.",
        "",
        "These are the worst setup paths of each level at the slow corner in",
        "functional mode, overall and from register to register (a register's",
        "clock pin to another's data input, asynchronous resets left out), and",
        "the worst hold path of each mode at the fast corner.",
        "The timer read the netlist and extracted parasitics of sign-off's last",
        "run, which the target checks was made on the current layout, with the",
        "mode's constraints (5% on-chip variation included) and the Liberty that",
        "sign-off reads. The top reads the tile as its Liberty view. Each",
        "session's worst slack over all its paths must agree with sign-off's",
        "report within 10 ps; the register-to-register session's does too, and",
        "its paths may be no worse.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Layout (final.def, SHA-256)",
    ]
    for level, digest in layouts:
        lines += [f"   * - ``{level}``", f"     - ``{digest[:16]}``"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Level", "     - Mode, corner", "     - Check",
              "     - Worst slack, ns", "     - Sign-off, ns", "     - Apart, ps"]
    for session in sessions:
        lines += [f"   * - ``{session['level']}``", f"     - {session['mode']}, {session['corner']}",
                  f"     - {CHECK_NAMES[session['check']]}", f"     - {session['ours']:+.4f}",
                  f"     - {session['theirs']:+.4f}", f"     - {session['apart']:.1f}"]
    lines += [
        "",
        "Reading the tables",
        "------------------",
        "",
        "Start and end are the first and last pins of the data path. Cells is the",
        "delay through cells from the launching clock pin (clock to output",
        "included), wires the delay of the nets between them; a port's budget",
        "outside the block counts in neither. Skew is the capture clock's latency",
        "less the launch clock's, with the reconvergence credit, so that a",
        "negative skew costs setup and a positive one costs hold. A path is put",
        "under the first of these limits that applies:",
        "",
        "#. SRAM, when an SRAM pin starts or ends it.",
        "#. tile, when a channel tile's pin starts or ends it (top only), so that",
        "   the tile's timing view holds part of it.",
        "#. port budget, when a port of the level starts or ends it.",
        "#. clock, when the skew works against the check by at least the slack,",
        f"   and by {1000 * CLOCK_FLOOR:.0f} ps or more.",
        f"#. wire, when wires take {100 * WIRE_SHARE:.0f}% or more of the delay inside the block.",
        "#. logic depth otherwise, with the number of cells after the launching",
        "   one.",
        "",
    ]
    for level in dict.fromkeys(session["level"] for session in sessions):
        lines += [f"``{level}``", "-" * (len(level) + 4), ""]
        for session in sessions:
            if session["level"] != level or session["check"] not in ("setup", "setupreg"):
                continue
            scope = ", register to register" if session["check"] == "setupreg" else ", all paths"
            lines += [f"Setup{scope}, {session['corner']} corner, {session['mode']} mode:", ""]
            lines += path_table(list(enumerate(session["paths"], 1)), "#")
        holds = [(f"{session['mode']}, {session['corner']}", session["paths"][0])
                 for session in sessions if session["level"] == level and session["check"] == "hold"]
        if holds:
            lines += ["Hold, worst path of each mode:", ""]
            lines += path_table(holds, "Mode, corner")
    timed, kit = revisions
    lines += [
        "Not covered",
        "-----------",
        "",
        "The typical corner, setup in shift mode and hold at the slow corner are",
        "left out here, and sign-off's own reports hold them. The top sees each",
        "tile through its Liberty view, so the paths inside a tile show only in",
        "the tile's tables, and ``make check-flat`` times the paths across the",
        "tiles' pins.",
        "",
    ]
    if timed == kit:
        lines += [
            f"The cells are timed with the kit's own Liberty (revision {kit}), which",
            "sign-off, the layout and the flat check read too.",
            "",
        ]
    else:
        lines += [
            f"The cells are timed with Liberty of revision {timed}, as sign-off times",
            f"them. The kit's own Liberty, which the layout and the flat check read,",
            f"is revision {kit}, and its delays differ, so the slacks above are not",
            "those of the layout's reports.",
            "",
        ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("TIMED", "KIT"))
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    parser.add_argument("--session", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "CHECK", "COUNT", "PREFIX"))
    args = parser.parse_args()
    try:
        sessions = [read_session(session) for session in args.session]
        layouts = []
        for level, layout in args.layout:
            with open(layout, "rb") as handle:
                layouts.append((level, hashlib.sha256(handle.read()).hexdigest()))
        revisions = [revision(liberty) for liberty in args.liberty]
    except (OSError, Unparsed) as error:
        print(f"FAIL {error}")
        return 1
    write(sessions, layouts, revisions, args.out)
    for session in sessions:
        for path in session["paths"]:
            print(f"{session['level']} {session['mode']} {session['corner']} {session['check']}: "
                  f"{path['slack']:+.3f} ns {path['first_pin'].pin} -> {path['last_pin'].pin}, {path['limit']}")
    print(f"worst paths: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
