#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT = 0.15
MIN_ACTIVITY_SHARE = 0.95
CHECKS = Path(__file__).resolve().parent
SIMULATION_TIMEOUT_S = 3600
POWER_TIMEOUT_S = 3600


class CannotRun(Exception):
    pass


def run(command, log, timeout, folder):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=folder).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("%s ran past %d s" % (command[0], timeout))


def bench_files(design_path):
    design = json.loads(Path(design_path).read_text())
    root = Path(design_path).resolve().parent
    bench = design["bench"]
    files = ["+incdir+%s" % (root / folder) for folder in bench.get("inc", [])]
    files += [str(root / name) for name in bench["files"]]
    return bench["top"], files


def standard_cell_power(report):
    """Standard-cell power in mW from a JSON power report, macros and pads left out."""
    groups = json.loads(Path(report).read_text())
    try:
        total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        return 1e3 * total, {name: 1e3 * groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")}
    except (KeyError, TypeError):
        raise CannotRun("%s lacks the Total, Macro or Pad group" % report)


def main():
    parser = argparse.ArgumentParser(
        description="Idle over full-load standard-cell power, from the workload run on the routed netlist.")
    parser.add_argument("--design", required=True, help="design.json, for the testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES --top TOP are added")
    parser.add_argument("--layout", required=True, help="layout session command; the power script is added")
    parser.add_argument("--keep-activity", action="store_true", help="keep the activity dumps")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    try:
        work.mkdir(parents=True, exist_ok=True)
        top, bench = bench_files(arguments.design)
        sources = [str(Path(path).resolve()) for path in arguments.models + [arguments.netlist]]
        (work / "files.f").write_text("\n".join(sources + bench + [str(CHECKS / "activity_dump.sv")]) + "\n")
        simulate = shlex.split(arguments.simulator) + ["-f", str(work / "files.f"), "--top", top] + \
            shlex.split(arguments.run)

        # the whole run, for its verdict and its windows
        run(simulate, work / "workload.log", SIMULATION_TIMEOUT_S, work)
        log = (work / "workload.log").read_text(errors="replace")
        verdicts = re.findall(r"^BENCH (PASS|FAIL)", log, re.M)
        if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
            raise CannotRun("the workload run fails on the netlist, see %s" % (work / "workload.log"))
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
        windows = {}
        for window in ("idle", "full"):
            try:
                windows[window] = (float(figures[window + "_start_ns"]), float(figures[window + "_end_ns"]))
            except (KeyError, ValueError):
                raise CannotRun("the workload run prints no %s_start_ns and %s_end_ns" % (window, window))
            if windows[window][1] <= windows[window][0]:
                raise CannotRun("the %s window is empty" % window)

        # one run for each window, recording its activity
        for window, (start, end) in windows.items():
            activity = work / ("%s.vcd" % window)
            run(simulate + ["+activity_file=%s" % activity, "+activity_start_ns=%s" % start,
                            "+activity_end_ns=%s" % end], work / ("%s.log" % window), SIMULATION_TIMEOUT_S, work)
            text = (work / ("%s.log" % window)).read_text(errors="replace")
            if "ACTIVITY %s from" % activity not in text or not activity.is_file():
                raise CannotRun("the %s window's run wrote no activity, see %s" % (window, work / ("%s.log" % window)))

        # power of each window, both sessions side by side
        sessions = {}
        for window in windows:
            environment = dict(os.environ, CHECK_ACTIVITY=str(work / ("%s.vcd" % window)),
                               CHECK_ACTIVITY_SCOPE="%s/dut" % top,
                               CHECK_POWER_REPORT=str(work / ("%s.power.json" % window)))
            handle = open(work / ("%s.power.log" % window), "w")
            sessions[window] = (subprocess.Popen(shlex.split(arguments.layout) + [str(CHECKS / "power.tcl")],
                                                 stdout=handle, stderr=subprocess.STDOUT, env=environment), handle)
        power = {}
        for window, (process, handle) in sessions.items():
            try:
                status = process.wait(timeout=POWER_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CannotRun("the %s power session ran past %d s" % (window, POWER_TIMEOUT_S))
            handle.close()
            text = (work / ("%s.power.log" % window)).read_text(errors="replace")
            activity = re.search(r"^activity: (\d+) pins, (\d+) without activity$", text, re.M)
            parasitics = re.search(r"^parasitics: (.*)$", text, re.M)
            if status != 0 or not activity or not parasitics:
                error = re.search(r"^power ERROR: (.*)$", text, re.M)
                raise CannotRun("the %s power session failed: %s" % (
                    window, error.group(1) if error else "see %s" % (work / ("%s.power.log" % window))))
            pins, missing = int(activity.group(1)), int(activity.group(2))
            if missing > (1 - MIN_ACTIVITY_SHARE) * pins:
                raise CannotRun("the %s dump gives activity to %d of %d pins, under %.0f%%"
                                % (window, pins - missing, pins, 100 * MIN_ACTIVITY_SHARE))
            power[window] = standard_cell_power(work / ("%s.power.json" % window))
            print("%s window %.1f to %.1f ns: standard cells %.3f mW (%s), %d of %d pins with activity"
                  % (window, windows[window][0], windows[window][1], power[window][0],
                     ", ".join("%s %.3f" % (name.lower(), value) for name, value in power[window][1].items()),
                     pins - missing, pins))
        if not arguments.keep_activity:
            for window in windows:
                (work / ("%s.vcd" % window)).unlink()
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print("power_ratio ERROR: %s" % error)
        return 2

    if power["full"][0] <= 0:
        print("power_ratio ERROR: no full-load power")
        return 2
    ratio = power["idle"][0] / power["full"][0]
    figure = ("idle %.3f mW over full load %.3f mW of standard-cell power, at most %.2f; typical corner, macros "
              "excluded, parasitics: %s" % (power["idle"][0], power["full"][0], LIMIT, parasitics.group(1)))
    if ratio > LIMIT:
        print("power_ratio FAIL: %.3f of full load, %s" % (ratio, figure))
        return 1
    print("power_ratio PASS: %.3f of full load, %s" % (ratio, figure))
    return 0


if __name__ == "__main__":
    sys.exit(main())
