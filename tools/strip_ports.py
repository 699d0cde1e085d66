#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires, for the equivalence check."""
import re
import sys


def strip(text, names):
    end = text.index(");") + 2
    header, body = text[:end], text[end:]
    ports = [port.strip() for port in header[header.index("(") + 1:-2].split(",")]
    kept = [port for port in ports if port not in names]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"
    for name in names:
        body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name),
                              lambda m: "%swire%s %s;" % (m.group(1), m.group(2) or "", name),
                              body, count=1, flags=re.M)
        if count != 1 or name not in ports:
            sys.exit("strip_ports: no output port %s" % name)
    return header + body


if __name__ == "__main__":
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, names))
