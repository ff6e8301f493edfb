#!/usr/bin/env python3
"""Writes a copy of a views folder, with links, in which the first model lacks the pin of one port."""
import argparse
import csv
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    manifest = os.path.join(views, "views.csv")
    if not os.path.isfile(manifest):
        print("view_check_dropped_pin: %s has no views.csv" % views)
        return 2
    with open(manifest, newline="", encoding="utf-8") as stream:
        model = next(csv.DictReader(stream))["file"]
    with open(os.path.join(views, model), encoding="utf-8") as stream:
        text = stream.read()
    pin = re.compile(r'\n    pin\("?%s"?\) \{.*?\n    \}' % re.escape(arguments.port), re.S)
    damaged, count = pin.subn("", text)
    if count != 1:
        print("view_check_dropped_pin: %s has %d pins %s" % (model, count, arguments.port))
        return 2
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    for name in sorted(os.listdir(views)):
        source = os.path.join(views, name)
        if name != model and os.path.isfile(source):
            os.symlink(os.path.realpath(source), os.path.join(arguments.out, name))
    with open(os.path.join(arguments.out, model), "w", encoding="utf-8") as stream:
        stream.write(damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
