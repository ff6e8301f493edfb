#!/usr/bin/env python3
"""Writes a copy of today's hand-off views in the layout that the view check reads, with links."""
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    names = sorted(os.listdir(views)) if os.path.isdir(views) else []
    corners = [found.group(1) for found in map(re.compile(r"^lovat_rwl_(\w+)\.lib$").match, names) if found]
    if not corners or "lovat_rwl.spef" not in names:
        print("view_check_todays_views: %s holds no Liberty views and SPEF view" % views)
        return 2
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    for name in names:
        if os.path.isfile(os.path.join(views, name)):
            os.symlink(os.path.join(views, name), os.path.join(arguments.out, name))

    # Today's views model func alone, one file for both analyses, and share one extraction.
    for corner in corners:
        os.symlink(os.path.join(views, "lovat_rwl.spef"), os.path.join(arguments.out, "lovat_rwl_%s.spef" % corner))
    with open(os.path.join(arguments.out, "views.csv"), "w", encoding="utf-8") as stream:
        stream.write("mode,corner,analysis,file\n")
        for corner in corners:
            stream.write("func,%s,both,lovat_rwl_%s.lib\n" % (corner, corner))
    return 0


if __name__ == "__main__":
    sys.exit(main())
