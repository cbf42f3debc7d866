#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT share of the cells of a level
# ==============================================================================

import re
import sys

LIMIT_PERCENT = 35.0

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(item, reason):
    print(f"{item:<56} {'unreadable':<28} {reason:<20} FAIL")
    sys.exit(1)


def def_masters(path, item):
    """Masters of the COMPONENTS section, checked against its count."""
    masters = []
    declared = None
    inside = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                ended = True
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(item, f"unparsed component: {' '.join(words)[:60]}")
            masters.append(words[2])
    if declared is None:
        fail(item, "no COMPONENTS section")
    if not ended:
        fail(item, "COMPONENTS section not closed")
    if len(masters) != declared:
        fail(item, f"{len(masters)} of {declared} components read")
    return masters


def verilog_masters(path, item):
    """Masters of the instance statements of a flat netlist."""
    masters = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\s", line):
                modules += 1
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "assign", "input", "output", "wire", "inout"):
                masters.append(match.group(1))
    if modules != 1:
        fail(item, f"{modules} modules, a flat netlist has one")
    return masters


def main():
    if len(sys.argv) != 3:
        fail("slvt_share/usage", "slvt_share.py LEVEL NETLIST.v|DESIGN.def")
    level, path = sys.argv[1], sys.argv[2]
    item = f"slvt_share/{level}"
    try:
        if path.endswith(".def"):
            masters = def_masters(path, item)
        else:
            masters = verilog_masters(path, item)
    except OSError as error:
        fail(item, f"cannot read {path}: {error.strerror}")

    # Macros, lanes and physical cells are left out of the count.
    cells = [name for name in masters if CELL.match(name) and not PHYSICAL.match(name)]
    others = [name for name in masters if not CELL.match(name)]
    unknown = sorted({name for name in others if not re.match(r"^(fakeram|psptx_lane$)", name)})
    if unknown:
        fail(item, f"unknown masters: {' '.join(unknown[:4])}")
    if not cells:
        fail(item, "no standard cells")

    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    figure = f"{share:.2f}% ({slvt} of {len(cells)})"
    print(f"{item:<56} {figure:<28} {'<= ' + str(LIMIT_PERCENT) + '%':<20} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
