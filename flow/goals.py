#!/usr/bin/env python3
"""Release 1.2.1's own goals, read from a sign-off run's timing of func at SS: the worst setup
slack, the slack of every port path into a root-level clock gate's enable, and the core scan ports'
budget in the constraints as read."""
import argparse
import csv
import re
import sys

SCAN_PORT = re.compile(r"^ports:scan_(in|out)\[(\d+)\]$")
ROOT_ENABLE = re.compile(r"^u_cg_\w+\.u_gate(_\d+)?/ENA$")


class CannotRun(Exception):
    pass


def read_facts(path):
    """Worst setup slack, root gate enable slacks and core scan budgets from sign-off's table."""
    worst = None
    enables = {}
    budgets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun("no sign-off timing table: %s" % error)
    with handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if not fields:
                continue
            if fields[0] == "worst" and fields[1] == "max":
                worst = float(fields[2]) * 1000
            elif fields[0] == "slack" and fields[1:3] == ["max", "setup"] and ROOT_ENABLE.match(fields[5]):
                enables[fields[5]] = (float(fields[4]) * 1000, fields[6])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                match = SCAN_PORT.match(fields[-1])
                if match and "clocks:clk" in fields:
                    budgets["scan_%s[%s]" % match.groups()] = float(fields[2]) * 1000
    if worst is None:
        raise CannotRun("%s has no worst setup slack" % path)
    if not enables:
        raise CannotRun("%s has no root gate enable endpoint" % path)
    if not budgets:
        raise CannotRun("%s has no core scan port budget" % path)
    return worst, enables, budgets


def read_ports(path):
    """Port paths into root gate enables from the listing of flow/root_gate_ports.tcl."""
    paths = []
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun("no root gate port listing: %s" % error)
    with handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        try:
            paths.append((row["gate"], row["port"], float(row["slack_ps"]), float(row["gate_early_ps"])))
        except (KeyError, TypeError, ValueError):
            raise CannotRun("unread line in %s: %s" % (path, row))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True, help="sign-off's timing table of func at SS (sta.tsv)")
    parser.add_argument("--ports", required=True, help="listing of port paths into root gate enables")
    parser.add_argument("--class-slack", type=float, default=20.0, help="ps")
    parser.add_argument("--worst-slack", type=float, default=5.0, help="ps")
    parser.add_argument("--scan-budget", type=float, default=416.5, help="ps")
    parser.add_argument("--scan-chains", type=int, default=15, help="core scan ports of each direction")
    arguments = parser.parse_args()

    try:
        worst, enables, budgets = read_facts(arguments.facts)
        paths = read_ports(arguments.ports)
    except CannotRun as error:
        print("goals FAIL: %s" % error)
        return 1

    misses = []
    print("root gate enables in sign-off's table:")
    for endpoint, (slack, start) in sorted(enables.items()):
        print("  %-28s %+8.1f ps from %s" % (endpoint, slack, start))
    if paths:
        print("port paths into root gate enables:")
        for gate, port, slack, early in paths:
            print("  %-22s from %-16s %+8.1f ps, gate clock %.1f ps before the mean" % (gate, port, slack, early))
            if "%s/ENA" % gate not in enables:
                print("goals FAIL: %s/ENA is not in sign-off's table" % gate)
                return 1
        worst_class = min(slack for _, _, slack, _ in paths)
        print("class: %d port paths, worst %+.1f ps (goal %+.1f)" % (len(paths), worst_class, arguments.class_slack))
        if worst_class < arguments.class_slack:
            misses.append("port into root gate enable %+.1f ps" % worst_class)
    else:
        print("class: no port reaches a root gate's enable; the enables' worst is %+.1f ps"
              % min(slack for slack, _ in enables.values()))

    print("worst setup: %+.1f ps (goal %+.1f)" % (worst, arguments.worst_slack))
    if worst < arguments.worst_slack:
        misses.append("worst setup %+.1f ps" % worst)

    expected = ["scan_%s[%d]" % (side, chain) for side in ("in", "out") for chain in range(arguments.scan_chains)]
    missing = [port for port in expected if port not in budgets]
    if missing:
        print("goals FAIL: no budget for %s" % ", ".join(missing))
        return 1
    wrong = ["%s %.1f ps" % (port, budgets[port]) for port in expected
             if abs(budgets[port] - arguments.scan_budget) > 0.01]
    print("core scan budgets: %d ports, %s ps" % (len(expected), ", ".join(sorted({"%.1f" % budgets[port] for port in expected}))))
    if wrong:
        misses.append("scan budget %s" % ", ".join(wrong[:3]))

    if misses:
        print("goals FAIL: %s" % "; ".join(misses))
        return 1
    print("goals PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
