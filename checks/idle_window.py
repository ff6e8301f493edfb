#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROBE = Path(__file__).resolve().parent / "idle_window_probe.sv"
SIMULATION_TIMEOUT_S = 600

GATES = ["append", "tracker", "index", "read_check", "mover", "summary"]
STAGING = ["u_mover.u_staging_low", "u_mover.u_staging_high"]
REGISTERS = 24

# edges after the core reset's release on which a gate's enable may still be high
RESET_BOUND = {"append": 1, "tracker": 0, "index": 256, "read_check": 0, "mover": 0, "summary": 0}

# core cycles from the start of the idle window after which every enable is low
IDLE_BOUND = 16


def edges_text(count):
    return "1 edge" if count == 1 else "%d edges" % count


class CannotRun(Exception):
    pass


def simulate(arguments):
    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.root)
    bench = design["bench"]
    sources = [root / name for name in design["files"]] + [Path(model) for model in arguments.models]
    sources += [root / name for name in bench["files"]]
    for source in sources:
        if not source.is_file():
            raise CannotRun("missing source %s" % source)
    includes = ["+incdir+%s" % (root / name).resolve() for name in bench["inc"]]
    period = design["clocks"][0]["period_ns"]

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = includes + [str(path.resolve()) for path in sources] + [str(PROBE)]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str((work / "files.f").resolve()), "--top", "lovat_rwl_tb",
                                                  "+test=workload", "+period_ns=%s" % period]
    (work / "simulation.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    with open(work / "simulation.log", "w") as log_file:
        try:
            subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=root, timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun("the simulation ran past %d s" % SIMULATION_TIMEOUT_S)
    return (work / "simulation.log").read_text(errors="replace"), period


def main():
    parser = argparse.ArgumentParser(
        description="Holds the root-level gates and the ungated registers to their idle rules in the workload run, "
                    "and the staging macros' writes to the mover's stores.")
    parser.add_argument("--design", required=True, help="design.json of the copy, whose files and bench are used")
    parser.add_argument("--root", default=".", help="folder that the design description's paths start from")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES --top TOP are added")
    arguments = parser.parse_args()

    try:
        log, period = simulate(arguments)
        end = re.search(r"^IDLE_WINDOW end (\S+) ns edges (\d+) input_valid_edges (\d+)$", log, re.M)
        start = re.search(r"^IDLE_WINDOW start (\S+) ns$", log, re.M)
        if not end or not start:
            tail = "\n".join(log.splitlines()[-5:])
            raise CannotRun("the workload run did not reach the idle window's end; its last lines:\n%s" % tail)
        verdict = re.search(r"^BENCH (PASS|FAIL.*)$", log, re.M)
        if not verdict or verdict.group(1) != "PASS" or not re.search(r"^IDLE_WINDOW run end \S+ ns$", log, re.M):
            tail = "\n".join(log.splitlines()[-5:])
            raise CannotRun("the workload run did not end in a pass; its last lines:\n%s" % tail)
        reset = dict((name, int(count)) for name, count in
                     re.findall(r"^IDLE_WINDOW reset (\w+) high_edges (\d+)$", log, re.M))
        window = dict((name, (int(high), int(last))) for name, high, last in
                      re.findall(r"^IDLE_WINDOW gate (\w+) high_edges (\d+) last_edge (\d+)$", log, re.M))
        registers = [(name, int(count)) for name, count in
                     re.findall(r"^IDLE_WINDOW register (\S+) changes (\d+)$", log, re.M)]
        staging = dict((name, tuple(int(count) for count in counts)) for name, *counts in
                       re.findall(r"^IDLE_WINDOW staging (\S+) write_edges (\d+) store_edges (\d+) "
                                  r"unstored_writes (\d+) unwritten_stores (\d+)$", log, re.M))
        if sorted(reset) != sorted(GATES) or sorted(window) != sorted(GATES) or len(registers) != REGISTERS:
            raise CannotRun("the probe reported %d gates after the reset, %d in the window and %d registers"
                            % (len(reset), len(window), len(registers)))
        if sorted(staging) != sorted(STAGING):
            raise CannotRun("the probe reported staging counts for %s" % (", ".join(sorted(staging)) or "no macro"))
        for name in STAGING:
            if not staging[name][1]:
                raise CannotRun("the workload run stored no returned beat into %s" % name)
        edges = int(end.group(2))
        if edges < 10 * IDLE_BOUND:
            raise CannotRun("the idle window holds only %d edges" % edges)
        if int(end.group(3)):
            raise CannotRun("an input valid was high on %s edges of the idle window" % end.group(3))
    except (CannotRun, OSError, KeyError, IndexError, ValueError) as error:
        print("idle_window ERROR: %s" % error)
        return 2

    failures = []
    for gate in GATES:
        if reset[gate] > RESET_BOUND[gate]:
            failures.append("%s gate enable still high %s after the core reset, at most %d"
                            % (gate, edges_text(reset[gate]), RESET_BOUND[gate]))
    for gate in GATES:
        high, last = window[gate]
        if last > IDLE_BOUND:
            failures.append("%s gate enable high on %s of the idle window, the last %d cycles after its start, "
                            "at most %d" % (gate, edges_text(high), last, IDLE_BOUND))
    for name, count in registers:
        if count:
            failures.append("%s changed on %s of the idle window with every input valid low" % (name, edges_text(count)))
    for name in STAGING:
        writes, stores, unstored, unwritten = staging[name]
        if unstored:
            failures.append("%s write enable asserted in %d cycles, %d of them storing no returned beat"
                            % (name, writes, unstored))
        if unwritten:
            failures.append("%s stored a returned beat in %d cycles, %d of them without its write enable"
                            % (name, stores, unwritten))

    span = "idle window %s to %s ns, %d clk edges at %s ns" % (start.group(1), end.group(1), edges, period)
    for failure in failures:
        print("fault: %s" % failure)
    if failures:
        print("idle_window FAIL: %s; %s" % (failures[0], span))
        return 1
    writes = ", ".join("%s write enable in %d cycles, %d stores" % (name, staging[name][0], staging[name][1])
                       for name in STAGING)
    print("idle_window PASS: 6 root gates closed after the core reset and in the %s; %d ungated registers held; "
          "in the whole run %s" % (span, REGISTERS, writes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
