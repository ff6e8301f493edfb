#!/usr/bin/env python3
"""Writes a damaged copy of a sign-off run's folder, with links to every file it leaves as it was."""
import argparse
import os
import re
import shutil
import sys


def without_group(text, group):
    """The report's text with every path of one path group taken out."""
    paths = re.split(r"(?m)^(?=Startpoint: )", text)
    kept = [path for path in paths if not re.search(r"(?m)^Path Group: %s$" % re.escape(group), path)]
    if len(kept) == len(paths):
        raise ValueError("no path of group %s" % group)
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", action="append", default=[], help="a file to leave out, relative to the run")
    parser.add_argument("--drop-group", nargs=2, action="append", default=[], metavar=("REPORT", "GROUP"),
                        help="a timing report, relative to the run, whose paths of GROUP are left out")
    arguments = parser.parse_args()

    run = os.path.abspath(arguments.run)
    if not os.path.isfile(os.path.join(run, "report.json")):
        print("signoff_run_copy: %s holds no sign-off run" % run)
        return 2
    groups = dict(arguments.drop_group)
    for name in arguments.drop + list(groups):
        if not os.path.isfile(os.path.join(run, name)):
            print("signoff_run_copy: %s has no %s" % (run, name))
            return 2
    shutil.rmtree(arguments.out, ignore_errors=True)
    for folder, _, files in os.walk(run):
        relative = os.path.relpath(folder, run)
        os.makedirs(os.path.join(arguments.out, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            target = os.path.join(arguments.out, path)
            if path in arguments.drop:
                continue
            if path in groups:
                with open(os.path.join(run, path)) as handle:
                    text = without_group(handle.read(), groups[path])
                with open(target, "w") as handle:
                    handle.write(text)
                continue
            os.symlink(os.path.join(folder, name), target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
