#!/usr/bin/env python3
"""Runs the flow's KLayout DRC deck on every window of the die and holds the markers to the rules
that sign-off's drc check counted as a stock block's: those of the committed stock list and those
of the given sign-off runs."""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# no bytecode cache beside the scripts, which would show in the checkout
sys.dont_write_bytecode = True
from drc_stock import BadList, StockError, counted_rules, read_list  # noqa: E402

WINDOW = 10.0

# ACTIVE.LUP.1 looks for a substrate tap within 30 um of every device, far beyond a window's margin,
# so its markers in the windows are counted apart and judge nothing
LATCHUP = "ACTIVE.LUP.1"


class CannotRun(Exception):
    pass


def flat_deck(deck, copy):
    """A run-time copy of the deck for one window: flat, in one thread, without tiles."""
    with open(deck) as handle:
        text = handle.read()
    for setting in (r"^tiles\(.*\)$", r"^tile_borders\(.*\)$", r"^deep$", r"^verbose\(.*\)$"):
        text, count = re.subn(setting, "", text, flags=re.M)
        if count != 1:
            raise CannotRun("the deck %s has no single line %s" % (deck, setting))
    text, count = re.subn(r"^threads\(\d+\)$", "threads(1)", text, flags=re.M)
    if count != 1:
        raise CannotRun("the deck %s sets no thread count" % deck)
    with open(copy, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, report, log, timeout):
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "in_gds=%s" % gds,
                                     "-rd", "report_file=%s" % report],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("the deck ran past %d s on %s" % (timeout, gds))
    if status != 0 or not os.path.isfile(report):
        raise CannotRun("the deck failed on %s, see %s" % (gds, log))


def kit_cell_rules(path, gds, deck, work, timeout):
    """Rules that a kit cell's own layout breaks, each checked on the cell alone, as rule -> cell."""
    entries = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise CannotRun("%s: unreadable line %r" % (path, line.strip()))
            entries.setdefault(words[0], set()).add(words[1])
    layout = db.Layout()
    layout.read(gds)
    for rule, cells in entries.items():
        for name in cells:
            if not layout.has_cell(name):
                raise CannotRun("%s names cell %s, which %s lacks" % (path, name, gds))
            lone = db.Layout()
            lone.dbu = layout.dbu
            copy = lone.create_cell(name)
            copy.copy_tree(layout.cell(name))
            top = lone.create_cell("lone_" + name)
            top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
            lone_gds = os.path.abspath(os.path.join(work, "lone_%s.gds" % name))
            report = os.path.abspath(os.path.join(work, "lone_%s.lyrdb" % name))
            lone.write(lone_gds)
            run_deck(deck, lone_gds, report, os.path.join(work, "lone_%s.log" % name), timeout)
            if rule not in {found for found, _ in markers(report)[1]}:
                raise CannotRun("%s alone breaks no rule %s, as %s says it does" % (name, rule, path))
    return entries


def cell_boxes(gds, names):
    """Outlines of every instance of the named cells in the top cell, by name."""
    layout = db.Layout()
    layout.read(gds)
    boxes = collections.defaultdict(list)
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name in names:
            boxes[name].append(instance.dbbox())
    return boxes


def stock_rules(runs):
    """Rules whose markers sign-off's drc check counted as stock in runs whose drc check passed."""
    rules = set()
    for run in runs:
        try:
            rules |= set(counted_rules(run))
        except StockError as error:
            raise CannotRun(str(error))
    return rules


def window_boxes(gds):
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW)
    rows = math.ceil(die.height() / WINDOW)
    width = die.width() / columns
    height = die.height() / rows
    return [(column, row, db.DBox(die.left + column * width, die.bottom + row * height,
                                  die.left + (column + 1) * width, die.bottom + (row + 1) * height))
            for row in range(rows) for column in range(columns)]


def markers(report):
    """Markers of a flat run's report database as (rule, centre), and the rules that the deck ran."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun("%s does not parse: %s" % (report, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CannotRun("%s has no categories or items section" % report)
    # the deck leaves one rule's name blank: that one is named by its description,
    labels = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "")
        label = name.split(" : ")[0].strip() or category.findtext("description", "").split(" : ")[0].strip()
        # and one rule's name and description run together, which doubles its name
        half = len(label) // 2
        labels[name] = label[:half] if len(label) % 2 == 0 and label[:half] == label[half:] else label
    found = []
    for item in items.iter("item"):
        rule = labels.get(item.findtext("category", "")[1:-1])
        numbers = [float(number) for number in
                   re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value", "").split(":", 1)[-1])]
        if not rule or len(numbers) < 2:
            raise CannotRun("%s holds a marker without a rule or coordinates" % report)
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)))
    return list(labels.values()), found


def judge_window(gds, deck, work, column, row, box, margin, timeout):
    """Clips the window with its margin, runs the deck, and keeps the markers inside the window."""
    name = "window_%d_%d" % (column, row)
    clip_path = os.path.abspath(os.path.join(work, name + ".gds"))
    report = os.path.abspath(os.path.join(work, name + ".lyrdb"))
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), box.enlarged(margin, margin))
    options = db.SaveLayoutOptions()
    options.select_all_cells = False
    options.add_cell(clipped)
    layout.write(clip_path, options)
    run_deck(deck, clip_path, report, os.path.join(work, name + ".log"), timeout)
    rules, found = markers(report)
    os.remove(clip_path)
    inside = [(rule, point) for rule, point in found
              if box.left <= point[0] < box.right and box.bottom <= point[1] < box.top]
    return name, rules, inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--stock", nargs="+", required=True, metavar="RUN",
                        help="sign-off run folders whose drc check passed, the release's first")
    parser.add_argument("--stock-list", required=True, help="the committed list of stock rules")
    parser.add_argument("--kit-cells", required=True, help="lines of a rule and a kit cell whose own layout breaks it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--margin", type=float, default=1.0, help="um of layout around each window")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one window")
    parser.add_argument("--window", nargs=2, type=int, action="append", metavar=("COLUMN", "ROW"),
                        help="judge only this window, for a bad input")
    arguments = parser.parse_args()

    # a list that is missing or unreadable is a bad input of the check, so it fails before any deck runs
    try:
        by_list = set(read_list(arguments.stock_list))
    except BadList as error:
        print("drc_full FAIL: %s" % error)
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    gds = os.path.abspath(arguments.gds)
    try:
        if not os.path.isfile(gds):
            raise CannotRun("%s is missing" % gds)
        by_run = stock_rules(arguments.stock)
        stock = by_list | by_run
        deck = os.path.abspath(os.path.join(arguments.work, "deck.lydrc"))
        flat_deck(arguments.deck, deck)
        kit_cells = kit_cell_rules(arguments.kit_cells, gds, deck, arguments.work, arguments.timeout)
        boxes = cell_boxes(gds, set().union(*kit_cells.values()))
        every_window = window_boxes(gds)
        windows = [window for window in every_window
                   if not arguments.window or [window[0], window[1]] in arguments.window]
        if not windows:
            raise CannotRun("no window of the die is chosen")
        results = []
        with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
            futures = [pool.submit(judge_window, gds, deck, arguments.work, column, row, box,
                                   arguments.margin, arguments.timeout) for column, row, box in windows]
            try:
                for future in concurrent.futures.as_completed(futures):
                    results.append(future.result())
            except CannotRun:
                for future in futures:
                    future.cancel()
                raise
        deck_rules = {tuple(sorted(rules)) for _, rules, _ in results}
        if len(deck_rules) != 1 or LATCHUP not in deck_rules.copy().pop():
            raise CannotRun("the windows' reports name different rules, or no %s" % LATCHUP)
    except (CannotRun, OSError) as error:
        print("drc_full ERROR: %s" % error)
        return 2

    unknown = sorted(by_list - set(next(iter(deck_rules))))
    if unknown:
        print("drc_full FAIL: %s names rules that the deck does not run: %s" % (arguments.stock_list, " ".join(unknown)))
        return 1

    def stock_by(rule):
        return "+".join(source for source, rules in (("list", by_list), ("run", by_run)) if rule in rules)

    def in_kit_cell(rule, point):
        return any(box.left - 0.001 <= point[0] <= box.right + 0.001 and box.bottom - 0.001 <= point[1] <= box.top + 0.001
                   for name in kit_cells.get(rule, ()) for box in boxes[name])

    counts = collections.Counter()
    cell_counts = collections.Counter()
    windows_of = collections.defaultdict(set)
    first = {}
    latchup = collections.Counter()
    for name, _, inside in sorted(results):
        for rule, point in inside:
            if rule == LATCHUP:
                latchup[name] += 1
                continue
            if in_kit_cell(rule, point):
                cell_counts[rule] += 1
                continue
            counts[rule] += 1
            windows_of[rule].add(name)
            first.setdefault(rule, (name, point))
    with open(os.path.join(arguments.work, "rules.txt"), "w") as summary:
        summary.write("rule markers windows class\n")
        for rule in sorted(set(counts) | set(cell_counts)):
            if counts[rule]:
                summary.write("%s %d %d %s\n" % (rule, counts[rule], len(windows_of[rule]),
                                                 "stock by " + stock_by(rule) if rule in stock else "judged"))
            if cell_counts[rule]:
                summary.write("%s %d - inside %s\n" % (rule, cell_counts[rule], " ".join(sorted(kit_cells[rule]))))
        if latchup:
            summary.write("%s %d %d not judged\n" % (LATCHUP, sum(latchup.values()), len(latchup)))
    beyond = sorted(rule for rule in counts if rule not in stock)
    figure = "%d of %d windows judged with the deck's %d rules but %s, which marked %d windows and judges " \
             "none; %d markers in %d rules that sign-off counted as stock, %d inside kit cells whose own layout " \
             "breaks their rule; counts in %s" % (
                 len(results), len(every_window), len(next(iter(deck_rules))), LATCHUP, len(latchup),
                 sum(counts[rule] for rule in counts if rule in stock), len(counts) - len(beyond),
                 sum(cell_counts.values()), os.path.join(arguments.work, "rules.txt"))
    runs = "the given sign-off run" if len(arguments.stock) == 1 else "the %d given sign-off runs" % len(arguments.stock)
    print("stock by the list %s: %s" % (arguments.stock_list, " ".join(sorted(by_list))))
    print("stock by %s: %s" % (runs, " ".join(sorted(by_run)) or "none"))
    print("stock by the list alone: %s" % (" ".join(sorted(by_list - by_run)) or "none"))
    for rule in beyond:
        name, point = first[rule]
        print("fault: %s has %d markers in %d windows, first in %s at %.3f %.3f um"
              % (rule, counts[rule], len(windows_of[rule]), name, point[0], point[1]))
    if beyond:
        print("drc_full FAIL: %d rules with markers beyond the stock ones; %s" % (len(beyond), figure))
        return 1
    print("drc_full PASS: no marker beyond the stock rules; %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
