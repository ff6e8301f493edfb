#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
EXCLUDED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|module|endmodule)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CannotRun(Exception):
    pass


def count_cells(path, macros):
    """Instances of each cell, from a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        raise CannotRun("%s holds no module" % path)
    counts = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun("cannot read the statement '%s'" % statement[:80])
        cell = match.group(1)
        if not CELL.match(cell) and cell not in macros:
            raise CannotRun("instance %s is of %s, neither a kit cell nor a listed macro" % (match.group(2), cell))
        counts[cell] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard-cell instances of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        counts = count_cells(arguments.netlist, set(arguments.macros))
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print("slvt_share ERROR: %s" % error)
        return 2
    cells = Counter()
    for cell, count in counts.items():
        match = CELL.match(cell)
        if match and not EXCLUDED.match(cell):
            cells[match.group(1)] += count
    total = sum(cells.values())
    if not total:
        print("slvt_share ERROR: the netlist has no standard cells")
        return 2
    share = 100.0 * cells["SL"] / total
    figure = "SLVT %.2f%% of %d standard-cell instances (RVT %d, LVT %d, SLVT %d), at most %.0f%%" % (
        share, total, cells["R"], cells["L"], cells["SL"], LIMIT_PCT)
    if share > LIMIT_PCT:
        print("slvt_share FAIL: %s" % figure)
        return 1
    print("slvt_share PASS: %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
