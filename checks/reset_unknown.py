#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "reset_unknown_tb.sv"
SIMULATION_TIMEOUT_S = 900


class CannotRun(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(
        description="Simulates the RTL in four states through both resets and fails on any unknown control output.")
    parser.add_argument("--design", required=True, help="design.json, whose files are the RTL")
    parser.add_argument("--rtl", help="folder that holds the RTL files in place of the project's root")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command; -f FILES --top TOP are added")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        root = Path(arguments.rtl) if arguments.rtl else Path(arguments.design).resolve().parent
        sources = [root / name for name in design["files"]]
        for source in sources + [Path(model) for model in arguments.models]:
            if not source.is_file():
                raise CannotRun("missing source %s" % source)
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        files = [str(path.resolve()) for path in sources] + [str(Path(model).resolve()) for model in arguments.models]
        (work / "files.f").write_text("\n".join(files + [str(BENCH)]) + "\n")

        command = shlex.split(arguments.simulator) + ["-f", str((work / "files.f").resolve()), "--top", "reset_unknown_tb"]
        with open(work / "simulation.log", "w") as log_file:
            try:
                subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=work,
                               timeout=SIMULATION_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise CannotRun("the simulation ran past %d s" % SIMULATION_TIMEOUT_S)
        log = (work / "simulation.log").read_text(errors="replace")

        end = re.search(r"^RESET UNKNOWN END samples (\d+) from (\S+) ns to (\S+) ns$", log, re.M)
        if not end:
            tail = "\n".join(log.splitlines()[-5:])
            raise CannotRun("the simulation did not finish; its last lines:\n%s" % tail)
        outputs = re.findall(r"^OUTPUT (\w+) unknown_samples (\d+)$", log, re.M)
        if len(outputs) != 15 or int(end.group(1)) == 0:
            raise CannotRun("the simulation reported %d outputs over %s samples" % (len(outputs), end.group(1)))
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print("reset_unknown ERROR: %s" % error)
        return 2

    first_seen = dict(re.findall(r"^UNKNOWN (\w+) is \S+ at (\S+ ns)$", log, re.M))
    unknown = [(name, int(count)) for name, count in outputs if int(count)]
    window = "%d clk cycles from %s ns to %s ns" % (int(end.group(1)), end.group(2), end.group(3))
    for name, count in unknown:
        print("fault: %s unknown in %d samples, first at %s" % (name, count, first_seen.get(name, "?")))
    if unknown:
        print("reset_unknown FAIL: %d of 15 control outputs unknown after both resets, first %s at %s; %s"
              % (len(unknown), unknown[0][0], first_seen.get(unknown[0][0], "?"), window))
        return 1
    print("reset_unknown PASS: 15 control outputs known in every sample, %s" % window)
    return 0


if __name__ == "__main__":
    sys.exit(main())
