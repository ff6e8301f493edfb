import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

from report_sessions import ReportError, check_layout, mode_clocks, need_file, read_config, rst_table, run_session

ROLES = {"slow", "typical", "fast"}
REPORT_ROUNDING_PS = 0.05
TIMER_WARNING = re.compile(r"^\[WARNING STA-\d+\] .*\n", re.M)
SESSION_LINE = re.compile(r"^session (setup|hold) worst (\S+) total (\S+) from (\S+) to (\S+)$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--session", default="flow/timing_session.tcl")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    return parser.parse_args()


def modes_and_corners(settings, config):
    roles = {corner["name"]: corner.get("role") for corner in settings.get("corner", [])}
    pairs = []
    for mode in settings.get("mode", []):
        for corner in mode.get("corners", list(roles)):
            if roles.get(corner) not in ROLES:
                raise ReportError(f"corner {corner} of mode {mode['name']} has no role in {config}")
            pairs.append((mode["name"], corner, roles[corner]))
    if not pairs:
        raise ReportError(f"{config} names no mode")
    return pairs


def read_paths(path, path_type):
    with open(need_file(path, "timing report"), encoding="utf-8") as stream:
        text = stream.read()
    # The timer's warnings, such as STA-1010 for two clocks without a common period at the 1.2 GHz
    # grade, stand ahead of the paths and are taken out; any other text there fails the report.
    text = TIMER_WARNING.sub("", text)
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        if not block.startswith("Startpoint: "):
            raise ReportError(f"{path}: text before the first path")
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Path Type: (\S+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if not (start and end and group and kind and slack):
            raise ReportError(f"{path}: path from {start.group(1) if start else '?'} is not parsed")
        if kind.group(1) != path_type:
            raise ReportError(f"{path}: path type {kind.group(1)}, not {path_type}")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack_ps": float(slack.group(1)) * 1000})
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def worst_path(run, mode, corner, check, figures, groups):
    path_type = "max" if check == "setup" else "min"
    report = os.path.join(run, "timing", mode, corner, f"{check}.rpt")
    paths = read_paths(report, path_type)
    missing = sorted(set(groups) - {path["group"] for path in paths})
    if missing:
        raise ReportError(f"{report}: no section of path group {', '.join(missing)}")
    key = f"{check}_slack_{mode}_{corner}_ns"
    if not isinstance(figures.get(key), (int, float)):
        raise ReportError(f"{run}/report.json has no figure {key}")
    figure_ps = figures[key] * 1000
    worst = min(paths, key=lambda path: path["slack_ps"])
    if abs(worst["slack_ps"] - figure_ps) > REPORT_ROUNDING_PS:
        raise ReportError(f"{report}: least slack {worst['slack_ps']:.1f} ps, but {key} is {figure_ps:.1f} ps")
    worst["figure_ps"] = figure_ps
    return worst


def run_timing(arguments, liberty, mode, corner, role):
    environment = {"TIMING_LEFS": " ".join(arguments.lefs), "TIMING_DEF": arguments.layout,
                   "TIMING_LIBERTY": liberty[corner],
                   "TIMING_SPEF": os.path.join(arguments.run, "parasitics", f"{corner}.spef"),
                   "TIMING_SDC": arguments.sdc, "TIMING_MODE": mode, "TIMING_ROLE": role}
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", arguments.session]
    log = os.path.join(arguments.work, f"{mode}_{corner}.log")
    lines, seconds = run_session(f"{mode} {corner}", command, environment, log, arguments.timeout)
    results = {}
    for line in lines:
        found = SESSION_LINE.match(line)
        if found:
            check, worst, total, start, end = found.groups()
            results[check] = {"worst_ps": float(worst), "total_ps": float(total), "start": start, "end": end}
    missing = sorted({"setup", "hold"} - set(results))
    if missing:
        raise ReportError(f"session {mode} {corner} gave no {' or '.join(missing)} result, see {log}")
    results["seconds"] = seconds
    return results


def tns(total):
    return "0" if total == 0 else f"{total:.1f}"


def name(text):
    return f"``{text}``"


def main():
    arguments = parse_arguments()
    liberty = {corner: files for corner, files in arguments.liberty}

    # inputs
    settings = read_config(arguments.config)
    pairs = modes_and_corners(settings, arguments.config)
    report_file = need_file(os.path.join(arguments.run, "report.json"), "sign-off report")
    with open(report_file, encoding="utf-8") as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    for path in [arguments.layout, arguments.sdc, arguments.session] + arguments.lefs:
        need_file(path, "input")
    for mode, corner, role in pairs:
        if corner not in liberty:
            raise ReportError(f"no Liberty given for corner {corner}")
        for path in liberty[corner].split():
            need_file(path, f"Liberty of {corner}")
        need_file(os.path.join(arguments.run, "parasitics", f"{corner}.spef"), f"sign-off extraction of {corner}")
    check_layout(report, report_file, arguments.run, arguments.layout, arguments.sdc)

    # sign-off's worst paths
    rows = {}
    for mode, corner, role in pairs:
        groups = [clock["name"] for clock in mode_clocks(settings, mode)]
        rows[mode, corner] = {check: worst_path(arguments.run, mode, corner, check, figures, groups)
                              for check in ("setup", "hold")}

    # own sessions, one corner each
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_timing, arguments, liberty, mode, corner, role): (mode, corner)
                   for mode, corner, role in pairs}
        failures = []
        for future in concurrent.futures.as_completed(futures):
            try:
                sessions[futures[future]] = future.result()
            except ReportError as error:
                failures.append(str(error))
    if failures:
        raise ReportError("; ".join(sorted(failures)))
    elapsed = time.time() - started

    # log of the sessions' own figures
    with open(arguments.log, "w", encoding="utf-8") as stream:
        for mode, corner, role in pairs:
            session = sessions[mode, corner]
            stream.write(f"session {mode} {corner} ({role}, {session['seconds']:.0f} s): "
                         f"setup worst {session['setup']['worst_ps']:+.1f} ps, TNS {session['setup']['total_ps']:.1f} ps; "
                         f"hold worst {session['hold']['worst_ps']:+.1f} ps, TNS {session['hold']['total_ps']:.1f} ps; "
                         f"sign-off setup {rows[mode, corner]['setup']['figure_ps']:+.1f} ps, "
                         f"hold {rows[mode, corner]['hold']['figure_ps']:+.1f} ps\n")

    # table
    header = ["mode", "corner", "setup slack, ps", "setup TNS, ps", "setup path start", "setup path end",
              "hold slack, ps", "hold TNS, ps", "hold path start", "hold path end"]
    body = []
    for mode, corner, role in pairs:
        setup, hold = rows[mode, corner]["setup"], rows[mode, corner]["hold"]
        session = sessions[mode, corner]
        body.append([mode, corner, f"{setup['figure_ps']:+.1f}", tns(session["setup"]["total_ps"]),
                     name(setup["start"]), name(setup["end"]), f"{hold['figure_ps']:+.1f}",
                     tns(session["hold"]["total_ps"]), name(hold["start"]), name(hold["end"])])
    verdict = report.get("verdict", "unknown")
    text = (f"Worst slacks and paths are those of the sign-off run in ``{arguments.run}`` (sign-off verdict {verdict}). "
            f"TNS comes from one static timing session per mode and corner on ``{arguments.layout}`` with that "
            f"run's extraction.\n\n" + rst_table(header, body) + "\n")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w", encoding="utf-8") as stream:
        stream.write(text)

    # summary
    setup_worst = min(body, key=lambda row: float(row[2]))
    hold_worst = min(body, key=lambda row: float(row[6]))
    totals = [sessions[pair]["setup"]["total_ps"] for pair in sessions] + \
        [sessions[pair]["hold"]["total_ps"] for pair in sessions]
    print(f"timing_table: {len(body)} modes and corners, worst setup {setup_worst[2]} ps ({setup_worst[0]} "
          f"{setup_worst[1]}), worst hold {hold_worst[6]} ps ({hold_worst[0]} {hold_worst[1]}), "
          f"least TNS {tns(min(totals))} ps, sessions {elapsed:.0f} s; {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"timing_table FAIL: {error}")
        sys.exit(1)
