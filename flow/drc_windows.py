#!/usr/bin/env python3
"""Counts the windows of the die that the sign-off drc check judged in the given runs' folders."""
import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0


def window_cells(folder):
    """Grid cells (column, row) of the windows that one drc run clipped, from their GDS files.

    A window's GDS keeps the die's boundary, and straps that cross the window whole, so the window's
    columns come from the layers whose shapes span less than 1.5 windows across, and its rows from
    those that span less than 1.5 windows up.
    """
    cells = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise ValueError("%s holds no drc window" % folder)
    die = None
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # the die's boundary gives the top cell its size
        if die is None:
            die = (top.dbbox().width(), top.dbbox().height())
        columns = math.ceil(die[0] / WINDOW)
        rows = math.ceil(die[1] / WINDOW)
        lefts, rights, bottoms, tops = [], [], [], []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty():
                continue
            if box.width() < 1.5 * WINDOW:
                lefts.append(box.left)
                rights.append(box.right)
            if box.height() < 1.5 * WINDOW:
                bottoms.append(box.bottom)
                tops.append(box.top)
        if not lefts or not bottoms:
            raise ValueError("%s has no layer confined to one window" % path)
        x = (min(lefts) + max(rights)) / 2
        y = (min(bottoms) + max(tops)) / 2
        cells.add((min(columns - 1, int(x / (die[0] / columns))), min(rows - 1, int(y / (die[1] / rows)))))
    if len(cells) != len(paths):
        raise ValueError("%d windows of %s fall into %d grid cells" % (len(paths), folder, len(cells)))
    return cells, columns * rows


def verdict(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"]["drc"]
    figures = check.get("figures", {})
    return (check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--min-share", type=float, default=0.0, help="share of windows that must be judged")
    parser.add_argument("folders", nargs="+", help="output folders of sign-off runs with the drc check")
    arguments = parser.parse_args()
    judged = set()
    total = None
    failed = []
    try:
        print("%-28s %7s %7s %10s %13s %9s" % ("run", "status", "windows", "violations", "stock markers",
                                               "covered"))
        for folder in arguments.folders:
            cells, windows = window_cells(folder)
            if total is not None and windows != total:
                raise ValueError("%s cuts the die into %d windows, another run into %d" % (folder, windows, total))
            total = windows
            status, violations, stock = verdict(folder)
            if status != "pass":
                failed.append(folder)
            judged |= cells
            print("%-28s %7s %7d %10d %13d %8.1f%%" % (os.path.basename(os.path.normpath(folder)), status,
                                                       len(cells), violations, stock, 100.0 * len(judged) / total))
    except (OSError, ValueError, KeyError) as error:
        print("drc windows could not be counted: %s" % error)
        return 2
    share = len(judged) / total
    print("%d of %d windows judged at least once (%.1f%%)" % (len(judged), total, 100.0 * share))
    if failed:
        print("drc_windows FAIL: the drc check failed in %s" % ", ".join(failed))
        return 1
    if share < arguments.min_share:
        print("drc_windows FAIL: %.1f%% of the windows judged, under %.0f%%" % (100.0 * share, 100.0 * arguments.min_share))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
