#!/usr/bin/env python3
"""Counts the windows of the die that the sign-off drc check judged in the given runs' folders."""
import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0

# small shapes sampled in each window, and the margin around a grid cell that whole shapes on its
# edges reach into, in um
SAMPLE = 4000
MARGIN = 0.8


def window_cells(folder):
    """Grid cells (column, row) of the windows that one drc run clipped, from their GDS files.

    A window's GDS keeps the die's boundary and whole shapes that touch the window, straps that
    cross the die included, and part of a window may lie over a macro, which has no shapes. Each
    window is therefore the grid cell, widened by its margin, that holds most of its small shapes.
    """
    cells = set()
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise ValueError("%s holds no drc window" % folder)
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # the die's boundary gives the top cell its size
        die = (top.dbbox().width(), top.dbbox().height())
        columns = math.ceil(die[0] / WINDOW)
        rows = math.ceil(die[1] / WINDOW)
        width = die[0] / columns
        height = die[1] / rows
        centres = []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                if box.width() < 1.0 and box.height() < 1.0:
                    centres.append(box.center())
                shapes.next()
        if not centres:
            raise ValueError("%s has no small shape to place it by" % path)
        centres = centres[::max(1, len(centres) // SAMPLE)]
        candidates = {(min(columns - 1, int(point.x / width)), min(rows - 1, int(point.y / height)))
                      for point in centres}

        def held(cell):
            left = cell[0] * width - MARGIN
            bottom = cell[1] * height - MARGIN
            return sum(1 for point in centres if left <= point.x <= left + width + 2 * MARGIN
                       and bottom <= point.y <= bottom + height + 2 * MARGIN)

        best = max(sorted(candidates), key=held)
        if held(best) < 0.9 * len(centres):
            raise ValueError("%s fits no grid cell: %d of %d small shapes in the best" % (path, held(best), len(centres)))
        cells.add(best)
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
