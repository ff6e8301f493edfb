#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_pending(path, checks):
    """The pending rows whose key is one of the checks, by key."""
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        words = line.split(None, 1)
        if words and words[0] in checks:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Judges the runs of the project's own checks against the pending list.")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--results", required=True, help="folder of NAME.status and NAME.log")
    parser.add_argument("checks", nargs="+")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending, set(arguments.checks))
    failed = 0
    for check in arguments.checks:
        results = Path(arguments.results)
        try:
            status = int((results / ("%s.status" % check)).read_text().strip())
            lines = (results / ("%s.log" % check)).read_text(errors="replace").splitlines()
        except (OSError, ValueError):
            status, lines = None, []
        verdicts = [line for line in lines if line.startswith(check + " ")]
        verdict = verdicts[-1] if verdicts else "no verdict line"
        # A miss listed in the pending list passes, and a row that covers no miss fails.
        if status == 1 and check in pending:
            outcome = "PENDING"
        elif status == 0 and verdict.startswith(check + " PASS") and check in pending:
            outcome = "FAIL"
            verdict = "pending row %s covers no miss; %s" % (check, verdict)
        elif status == 0 and verdict.startswith(check + " PASS"):
            outcome = "PASS"
        else:
            outcome = "FAIL"
            if status not in (0, 1):
                verdict = "could not run (status %s); %s" % (status, verdict)
        failed += outcome == "FAIL"
        print("%-8s %s" % (outcome, verdict))
    print("checks: %d of %d failed" % (failed, len(arguments.checks)) if failed else
          "checks: none failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
