#!/usr/bin/env python3
"""Writes a copy of the routed GDS with two M3 wires 10 nm apart added in window (8, 12)."""
import argparse

import klayout.db as db

M3 = (30, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / 17
    height = die.height() / 25
    left = die.left + 8.3 * width
    bottom = die.bottom + 12.3 * height

    # two wires of 1 um by 24 nm, far below the 25 nm that M3.S.2 asks for
    layer = layout.layer(*M3)
    top.shapes(layer).insert(db.DBox(left, bottom, left + 1.0, bottom + 0.024))
    top.shapes(layer).insert(db.DBox(left, bottom + 0.034, left + 1.0, bottom + 0.058))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
