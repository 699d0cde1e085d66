#!/usr/bin/env python3
"""Compare the bench cases of a metal revision with release 1.3's.

A revised case must hold the same pairs, operations, records and triggers as
release 1.3's case of its name. Only the expected data of reads of ID and
STATUS may differ, and only in ID[7:4] (REVISION, which reads the revision)
and STATUS[3] (TRIGGERED, which release 1.3 reads as 0).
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


def compare_ops(base, revised, revision):
    """Operation by operation; returns the numbers of ID and STATUS reads whose data differ."""
    changed = {ID: 0, STATUS: 0}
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
            allowed = REVISION_FIELD
            if old_data & allowed:
                raise CaseFailure(f"ops.hex operation {number}: release 1.3's ID read expects REVISION "
                                  f"{old_data >> 4 & 0xF}, not 0")
            if new_data >> 4 & 0xF != revision:
                raise CaseFailure(f"ops.hex operation {number}: ID read expects REVISION {new_data >> 4 & 0xF}, "
                                  f"not {revision}")
        else:
            allowed = TRIGGERED_FIELD
            if old_data & allowed:
                raise CaseFailure(f"ops.hex operation {number}: release 1.3's STATUS read expects TRIGGERED")
        if (old_data ^ new_data) & ~allowed:
            raise CaseFailure(f"ops.hex operation {number}: read of 0x{address:04x} differs outside its new field: "
                              f"0x{new_data:08x} against 0x{old_data:08x}")
        if old_data != new_data:
            changed[address] += 1
    return changed


def first_difference(base, revised):
    for number, (old, new) in enumerate(zip(base, revised)):
        if old != new:
            return number, old, new
    return None


def compare(base_folder, revised_folder, revision):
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
    return compare_ops(base["ops"], revised["ops"], revision)


def bench_cases(root):
    return sorted(name for name in os.listdir(root) if os.path.isfile(os.path.join(root, name, "meta.hex")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="tests/cases", help="folder of release 1.3's cases")
    parser.add_argument("--revised", default="tests/cases/revision1", help="folder of the revision's cases")
    parser.add_argument("--revision", type=int, default=1, help="the revision's REVISION field")
    parser.add_argument("names", nargs="*", help="cases to compare (default: every case of the base folder)")
    args = parser.parse_args()

    names = args.names or bench_cases(args.base)
    if not names:
        print(f"CASES FAIL: no case in {args.base}")
        return 1
    failures = 0
    for name in names:
        try:
            changed = compare(os.path.join(args.base, name), os.path.join(args.revised, name), args.revision)
        except CaseFailure as failure:
            print(f"FAIL {name}: {failure}")
            failures += 1
            continue
        print(f"{name}: same pairs, operations, records and triggers; {changed[ID]} ID and "
              f"{changed[STATUS]} STATUS reads differ in their new fields")
    others = sorted(set(bench_cases(args.revised)) - set(names)) if os.path.isdir(args.revised) else []
    if others and not args.names:
        print(f"new in the revision, not compared: {', '.join(others)}")
    if failures:
        print(f"CASES FAIL: {failures} of {len(names)} cases differ from release 1.3's beyond ID[7:4] and STATUS[3]")
        return 1
    print(f"CASES PASS: {len(names)} cases differ from release 1.3's only in ID[7:4] and STATUS[3]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
