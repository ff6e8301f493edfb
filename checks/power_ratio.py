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
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")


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
    # the design description's paths count from the project's root, where make runs, as in
    # sign-off, and not from its own folder: the patched copy's lies below build/
    design = json.loads(Path(design_path).read_text())
    root = Path.cwd()
    bench = design["bench"]
    files = ["+incdir+%s" % (root / folder) for folder in bench.get("inc", [])]
    files += [str(root / name) for name in bench["files"]]
    return bench["top"], files


def group_power(report):
    """Power in mW by group from a JSON power report, with the standard cells' sum as "Cells"."""
    groups = json.loads(Path(report).read_text())
    power = {}
    for name in GROUPS:
        try:
            power[name] = 1e3 * float(groups[name]["total"])
        except (KeyError, TypeError, ValueError):
            raise CannotRun("%s lacks the total of the %s group" % (report, name))
    power["Cells"] = power["Total"] - power["Macro"] - power["Pad"]
    parts = power["Clock"] + power["Sequential"] + power["Combinational"]
    if abs(parts - power["Cells"]) > 1e-3 * max(abs(power["Cells"]), 1e-6):
        raise CannotRun("in %s the clock, sequential and combinational groups add up to %.6f mW, not to the "
                        "%.6f mW of the total without macros and pads" % (report, parts, power["Cells"]))
    return power


def write_report(path, netlist, windows, origins, details, power, ratio, verdict):
    """Writes the power report of both windows."""
    rows = [("clock network", "Clock"), ("registers (sequential)", "Sequential"),
            ("combinational", "Combinational"), ("standard-cell total", "Cells"),
            ("SRAM macros, estimate", "Macro"), ("pads", "Pad"), ("total with macros", "Total")]
    lines = ["Idle and full-load power of the routed netlist %s" % netlist, ""]
    for window, (start, end) in windows.items():
        session = details[window]
        lines += ["%s window" % window.capitalize(), ""]
        lines += ["  %-12s %s" % item for item in (
            ("start, end", "%.1f ns to %.1f ns, from the lines \"%s\" and \"%s\" of the workload run %s"
             % (start, end, origins[window][0], origins[window][1], origins["log"])),
            ("recorded", "%s ns to %s ns, as the window's own run %s reports" % (*session["recorded"], session["run"])),
            ("corner", session["corner"]),
            ("parasitics", session["parasitics"]),
            ("activity", "simulated gate-level activity of the routed netlist in the testbench run %s, without "
             "delays, dumped from scope %s" % (session["plusargs"], session["scope"])),
            ("annotated", "%d of %d pins (%.2f%%)" % (session["pins"] - session["missing"], session["pins"],
                                                    100.0 * (session["pins"] - session["missing"]) / session["pins"])))]
        lines.append("")
    lines += ["%-24s %10s %10s" % ("power, mW", "idle", "full")]
    lines += ["%-24s %10.3f %10.3f" % (label, power["idle"][key], power["full"][key]) for label, key in rows]
    lines += ["",
              "The SRAM figures are estimates, since the SRAM views are typical-only and their power tables "
              "are the kit's fakeram figures.",
              "",
              "Standard-cell power idle over full load: %.3f (%.1f%%), limit %.2f: %s"
              % (ratio, 100 * ratio, LIMIT, verdict)]
    Path(path).write_text("\n".join(lines) + "\n")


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
    parser.add_argument("--report", required=True, help="power report by window and group")
    parser.add_argument("--keep-activity", action="store_true", help="keep the activity dumps")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    try:
        Path(arguments.report).unlink(missing_ok=True)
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
        figures = {match.group(1): match for match in re.finditer(r"^FIGURE (\w+) (\S+)$", log, re.M)}
        windows = {}
        shown = Path(arguments.work)
        origins = {"log": shown / "workload.log"}
        for window in ("idle", "full"):
            try:
                found = [figures[window + "_start_ns"], figures[window + "_end_ns"]]
                windows[window] = tuple(float(line.group(2)) for line in found)
            except (KeyError, ValueError):
                raise CannotRun("the workload run prints no %s_start_ns and %s_end_ns" % (window, window))
            origins[window] = [line.group(0) for line in found]
            if windows[window][1] <= windows[window][0]:
                raise CannotRun("the %s window is empty" % window)

        # one run for each window, recording its activity
        details = {}
        for window, (start, end) in windows.items():
            activity = work / ("%s.vcd" % window)
            run(simulate + ["+activity_file=%s" % activity, "+activity_start_ns=%s" % start,
                            "+activity_end_ns=%s" % end], work / ("%s.log" % window), SIMULATION_TIMEOUT_S, work)
            text = (work / ("%s.log" % window)).read_text(errors="replace")
            recorded = re.search(r"^ACTIVITY %s from (\S+) ns to (\S+) ns$" % re.escape(str(activity)), text, re.M)
            if not recorded or not activity.is_file():
                raise CannotRun("the %s window's run wrote no activity, see %s" % (window, work / ("%s.log" % window)))
            details[window] = {"recorded": recorded.groups(), "run": shown / ("%s.log" % window),
                               "scope": "%s/dut" % top, "plusargs": arguments.run}

        # power of each window, both sessions side by side
        sessions = {}
        for window in windows:
            environment = dict(os.environ, CHECK_ACTIVITY=str(work / ("%s.vcd" % window)),
                               CHECK_ACTIVITY_SCOPE=details[window]["scope"],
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
            corner = re.search(r"^corner: (.*)$", text, re.M)
            if status != 0 or not activity or not parasitics or not corner:
                error = re.search(r"^power ERROR: (.*)$", text, re.M)
                raise CannotRun("the %s power session failed: %s" % (
                    window, error.group(1) if error else "see %s" % (work / ("%s.power.log" % window))))
            pins, missing = int(activity.group(1)), int(activity.group(2))
            if missing > (1 - MIN_ACTIVITY_SHARE) * pins:
                raise CannotRun("the %s dump gives activity to %d of %d pins, under %.0f%%"
                                % (window, pins - missing, pins, 100 * MIN_ACTIVITY_SHARE))
            details[window].update(pins=pins, missing=missing, corner=corner.group(1), parasitics=parasitics.group(1))
            power[window] = group_power(work / ("%s.power.json" % window))
            print("%s window %.1f to %.1f ns: standard cells %.3f mW (%s), %d of %d pins with activity"
                  % (window, windows[window][0], windows[window][1], power[window]["Cells"],
                     ", ".join("%s %.3f" % (name.lower(), power[window][name])
                               for name in ("Sequential", "Combinational", "Clock")),
                     pins - missing, pins))
        if not arguments.keep_activity:
            for window in windows:
                (work / ("%s.vcd" % window)).unlink()
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print("power_ratio ERROR: %s" % error)
        return 2

    if power["full"]["Cells"] <= 0:
        print("power_ratio ERROR: no full-load power")
        return 2
    ratio = power["idle"]["Cells"] / power["full"]["Cells"]
    verdict = "FAIL" if ratio > LIMIT else "PASS"
    try:
        write_report(arguments.report, arguments.netlist, windows, origins, details, power, ratio, verdict)
    except OSError as error:
        print("power_ratio ERROR: %s" % error)
        return 2
    figure = ("idle %.3f mW over full load %.3f mW of standard-cell power, at most %.2f; typical corner, macros "
              "excluded, parasitics: %s; report %s" % (power["idle"]["Cells"], power["full"]["Cells"], LIMIT,
                                                       parasitics.group(1), arguments.report))
    print("power_ratio %s: %.3f of full load, %s" % (verdict, ratio, figure))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
