#!/usr/bin/env python3
"""Compare the bench cases of a revision of the top with an earlier revision's, or with the generators' output.

A revised case must hold the same pairs, operations, records and triggers as
the base revision's case of its name. Only the expected data of reads of ID
and STATUS may differ: ID[7:4] (REVISION, which reads the revision) always,
and STATUS[3] (TRIGGERED) only where the base revision has no such flag and
reads it as 0.

With --regenerated, every generated file under the committed folder must
equal the file of the same path that the generators wrote again, byte for
byte. Folders that no generator writes are listed with their reason.
"""
import argparse
import os
import sys

FILES = ("meta", "pairs", "ops", "records", "triggers")

# Operations that carry the expected data of a read of the address in bits 47:32
OP_READ = 0x02
OP_AXI_RESET = 0x08
OP_AXI_RESET_GAP = 0x0D
READ_OPS = (OP_READ, OP_AXI_RESET, OP_AXI_RESET_GAP)

ID = 0x0000
STATUS = 0x0008
REVISION_FIELD = 0xF0
TRIGGERED_FIELD = 0x8

# Release of each REVISION value, and the first revision with TRIGGERED
RELEASES = {0: "1.3", 1: "1.4", 2: "2.0", 3: "2.1"}
TRIGGERED_FROM = 1

# Committed folders under tests/cases that no generator writes
NOT_GENERATED = {
    "antenna_bad": "bad input of check-antenna-strict-bad, a layout script",
    "area_bad": "bad inputs of check-area-bad, small netlists, layouts and an area report, not written by a generator",
    "budget_bad": "bad input of handoff-budget-bad, a constraint script",
    "compare_mend": "release 2.3's tracker mend as a patch of release 1.0's RTL for check-compare, written by hand",
    "case_compare_bad": "bad inputs of check-cases-bad, cut from the gaps case and edited",
    "clear_arcs_bad": "bad input of check-clear-arcs-bad, a list of don't-care registers",
    "directed_bad": "bad input of check-directed-bad, a patch of the RTL that make directed-bad-patch writes",
    "fill_timing_bad": "bad inputs of fill-timing-bad, a shape list and a sign-off run's files",
    "flat_bad": "bad input of check-flat-bad, a timing script",
    "floorplan_bad": "bad input of check-floorplan-bad, layout settings",
    "flow_bad": "bad inputs of check-flow-bad, a layout script and constraints",
    "mbist_writes_bad": "bad input of check-mbist-writes-bad, a patch of the RTL",
    "power_bad": "bad input of power-tables-bad, a power report",
    "settle_bad": "bad input of check-settle-bad, a patch of the RTL that make settle-bad-patch writes",
    "targets_bad": "bad inputs of check-targets-bad, layouts and reports",
    "tracker_form_bad": "bad input of check-tracker-form-bad, an edit of the tracker's RTL written by hand",
    "worst_paths_bad": "bad inputs of worst-paths-bad, timing reports and logs",
}


class CaseFailure(Exception):
    pass


def read_words(path):
    if not os.path.isfile(path):
        raise CaseFailure(f"{path} is missing")
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseFailure(f"{path} line {number} is not a hex word: {text!r}")
    return words


def read_case(folder):
    case = {name: read_words(os.path.join(folder, f"{name}.hex")) for name in FILES}
    meta = case["meta"]
    if len(meta) != 5:
        raise CaseFailure(f"{folder}/meta.hex has {len(meta)} words, not 5")
    for name, count in zip(FILES[1:], meta):
        if len(case[name]) != count:
            raise CaseFailure(f"{folder}/{name}.hex has {len(case[name])} words, meta.hex gives {count}")
    return case


def describe_op(word):
    return (f"code 0x{word >> 88 & 0xFF:02x} at pair {word >> 64 & 0xFFFFFF} address 0x{word >> 32 & 0xFFFF:04x} "
            f"data 0x{word & 0xFFFFFFFF:08x}")


def flag_added(base_revision, revision):
    return base_revision < TRIGGERED_FROM <= revision


def compare_ops(base, revised, base_revision, revision):
    """Operation by operation; returns the numbers of ID and STATUS reads whose data differ."""
    changed = {ID: 0, STATUS: 0}
    base_release = RELEASES[base_revision]
    for number, (old, new) in enumerate(zip(base, revised)):
        if old >> 32 != new >> 32:
            raise CaseFailure(f"ops.hex operation {number} differs: {describe_op(new)} against {describe_op(old)}")
        code = old >> 88 & 0xFF
        address = old >> 32 & 0x3FFC
        old_data = old & 0xFFFFFFFF
        new_data = new & 0xFFFFFFFF
        if code not in READ_OPS or address not in (ID, STATUS):
            if old_data != new_data:
                raise CaseFailure(f"ops.hex operation {number} differs: {describe_op(new)} against {describe_op(old)}")
            continue
        if address == ID:
            allowed, field = REVISION_FIELD, "ID[7:4]"
            if old_data >> 4 & 0xF != base_revision:
                raise CaseFailure(f"ops.hex operation {number}: release {base_release}'s ID read expects REVISION "
                                  f"{old_data >> 4 & 0xF}, not {base_revision}")
            if new_data >> 4 & 0xF != revision:
                raise CaseFailure(f"ops.hex operation {number}: ID read expects REVISION {new_data >> 4 & 0xF}, "
                                  f"not {revision}")
        elif flag_added(base_revision, revision):
            allowed, field = TRIGGERED_FIELD, "STATUS[3]"
            if old_data & allowed:
                raise CaseFailure(f"ops.hex operation {number}: release {base_release}'s STATUS read expects TRIGGERED")
        else:
            allowed, field = 0, ""
        if (old_data ^ new_data) & ~allowed:
            outside = f" outside {field}" if allowed else ""
            raise CaseFailure(f"ops.hex operation {number}: read of 0x{address:04x} differs{outside}: "
                              f"0x{new_data:08x} against 0x{old_data:08x}")
        if old_data != new_data:
            changed[address] += 1
    return changed


def first_difference(base, revised):
    for number, (old, new) in enumerate(zip(base, revised)):
        if old != new:
            return number, old, new
    return None


def compare(base_folder, revised_folder, base_revision, revision):
    base = read_case(base_folder)
    revised = read_case(revised_folder)
    if base["meta"] != revised["meta"]:
        raise CaseFailure(f"meta.hex differs: {revised['meta']} against {base['meta']}")
    difference = first_difference(base["pairs"], revised["pairs"])
    if difference:
        raise CaseFailure(f"pairs.hex pair {difference[0]} differs")
    difference = first_difference(base["records"], revised["records"])
    if difference:
        number, old, new = difference
        raise CaseFailure(f"records.hex record {number} (channel {old >> 76 & 0xF}, slot {old >> 64 & 0xFF}) differs: "
                          f"0x{new & (1 << 64) - 1:016x} against 0x{old & (1 << 64) - 1:016x}")
    difference = first_difference(base["triggers"], revised["triggers"])
    if difference:
        number, old, new = difference
        raise CaseFailure(f"triggers.hex trigger {number} (combine pair {old >> 48 & 0xFFFFFF}) differs: "
                          f"0x{new:024x} against 0x{old:024x}")
    return compare_ops(base["ops"], revised["ops"], base_revision, revision)


def bench_cases(root):
    return sorted(name for name in os.listdir(root) if os.path.isfile(os.path.join(root, name, "meta.hex")))


def compare_revisions(args):
    if args.base_revision not in RELEASES or args.revision not in RELEASES or args.base_revision >= args.revision:
        print(f"CASES FAIL: no comparison of REVISION {args.revision} with REVISION {args.base_revision}")
        return 1
    base_release = RELEASES[args.base_revision]
    fields = "ID[7:4] and STATUS[3]" if flag_added(args.base_revision, args.revision) else "ID[7:4]"
    names = args.names or bench_cases(args.base)
    if not names:
        print(f"CASES FAIL: no case in {args.base}")
        return 1

    failures = 0
    for name in names:
        try:
            changed = compare(os.path.join(args.base, name), os.path.join(args.revised, name),
                              args.base_revision, args.revision)
        except CaseFailure as failure:
            print(f"FAIL {name}: {failure}")
            failures += 1
            continue
        reads = f"{changed[ID]} ID reads"
        if flag_added(args.base_revision, args.revision):
            reads += f" and {changed[STATUS]} STATUS reads"
        print(f"{name}: same pairs, operations, records and triggers; {reads} differ in {fields}")

    others = sorted(set(bench_cases(args.revised)) - set(names)) if os.path.isdir(args.revised) else []
    if others and not args.names:
        if args.same_cases:
            print(f"FAIL {', '.join(others)}: in the revision only")
            failures += len(others)
        else:
            print(f"new in the revision, not compared: {', '.join(others)}")
    if failures:
        print(f"CASES FAIL: {failures} of {len(names) + len(others)} cases differ from release {base_release}'s "
              f"beyond {fields}")
        return 1
    print(f"CASES PASS: {len(names)} cases differ from release {base_release}'s only in {fields}")
    return 0


def tree_files(root, skip=()):
    files = set()
    for folder, subfolders, names in os.walk(root):
        relative = os.path.relpath(folder, root)
        if relative == ".":
            subfolders[:] = [name for name in subfolders if name not in skip]
            relative = ""
        files.update(os.path.join(relative, name) for name in names)
    return files


def differing_line(first, second):
    with open(first, "rb") as handle:
        old = handle.read()
    with open(second, "rb") as handle:
        new = handle.read()
    if old == new:
        return None
    offset = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
    return old.count(b"\n", 0, offset) + 1


def compare_regenerated(args):
    for folder in (args.committed, args.regenerated):
        if not os.path.isdir(folder):
            print(f"REGEN FAIL: {folder} is missing")
            return 1
    listed = sorted(name for name in NOT_GENERATED if os.path.isdir(os.path.join(args.committed, name)))
    committed = tree_files(args.committed, skip=listed)
    regenerated = tree_files(args.regenerated)
    if not committed or not regenerated:
        print(f"REGEN FAIL: no generated file in {args.committed if not committed else args.regenerated}")
        return 1

    # Files by set, a set being the folder that holds the case folders
    sets = {}
    for path in committed | regenerated:
        sets.setdefault(os.path.dirname(os.path.dirname(path)), []).append(path)

    failures = 0
    for name in sorted(sets):
        paths = sorted(sets[name])
        same = 0
        for path in paths:
            if path not in regenerated:
                print(f"FAIL {path}: committed, but no generator writes it")
            elif path not in committed:
                print(f"FAIL {path}: generated, but not committed")
            else:
                line = differing_line(os.path.join(args.committed, path), os.path.join(args.regenerated, path))
                if line is None:
                    same += 1
                    continue
                print(f"FAIL {path}: differs from the regenerated file at line {line}")
            failures += 1
        cases = len({os.path.dirname(path) for path in paths})
        print(f"{os.path.join(args.committed, name) if name else args.committed}: {cases} cases, {same} of {len(paths)} files as generated")
    for name in listed:
        print(f"not generated: {os.path.join(args.committed, name)} ({NOT_GENERATED[name]})")

    total = len(committed | regenerated)
    if failures:
        print(f"REGEN FAIL: {failures} of {total} files missing, extra or different")
        return 1
    print(f"REGEN PASS: {total} files in {len(sets)} sets equal the generators' output byte for byte")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="tests/cases", help="folder of the base revision's cases")
    parser.add_argument("--base-revision", type=int, default=0, help="the base revision's REVISION field")
    parser.add_argument("--revised", default="tests/cases/revision1", help="folder of the revision's cases")
    parser.add_argument("--revision", type=int, default=1, help="the revision's REVISION field")
    parser.add_argument("--same-cases", action="store_true", help="fail on a case that only the revision has")
    parser.add_argument("--committed", default="tests/cases", help="folder of the committed case sets")
    parser.add_argument("--regenerated", help="folder that the generators wrote again; compare it with --committed")
    parser.add_argument("names", nargs="*", help="cases to compare (default: every case of the base folder)")
    args = parser.parse_args()
    if args.regenerated:
        return compare_regenerated(args)
    return compare_revisions(args)


if __name__ == "__main__":
    sys.exit(main())
