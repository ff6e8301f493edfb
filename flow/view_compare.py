import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

from report_sessions import ReportError, check_layout, mode_clocks, need_file, read_config, rst_table, run_session

INTERFACES = [
    ("host ingress", "clk", "host_*"),
    ("move list", "clk", "mv_*"),
    ("summary", "clk", "sum_*"),
    ("read check", "clk", "rc_*"),
    ("primary", "clk", "pri_*"),
    ("mirror", "clk", "mir_*"),
    ("completions", "clk", "cpl_*"),
    ("compaction request", "clk", "crq_*"),
    ("compaction return", "clk", "crt_*"),
    ("AHB-Lite", "hclk", "hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready "
                         "hrdata[*] hreadyout hresp"),
    ("irq", "hclk", "irq"),
]
FIGURES = {"input": ("setup", "hold"), "output": ("max", "min")}
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, max", "min": "clock to output, min"}
RESULT_LINE = re.compile(r"^compare (.+) (\S+) (input|output) (?:(setup|max) (\S+) (hold|min) (\S+)|none)$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--session", default="flow/view_compare.tcl")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    return parser.parse_args()


# clock, period, setup and hold uncertainty in ps, as a Tcl list
def clock_words(settings, mode):
    words = []
    for clock in mode_clocks(settings, mode):
        hold, setup = clock["uncertainty_ns"]
        words += [clock["name"], f"{clock['period_ns'] * 1000:g}", f"{setup * 1000:g}", f"{hold * 1000:g}"]
    return " ".join(words)


def board_load(limits):
    loads = [port["load_ff"] for port in limits.get("timing", {}).get("port", []) if "load_ff" in port]
    if len(loads) != 1:
        raise ReportError("the limits give no single board load")
    return f"{loads[0]:g}"


# ports of the model cell, as name, direction and bus width
def liberty_ports(path):
    with open(need_file(path, "Liberty view"), encoding="utf-8") as stream:
        text = stream.read()
    types = {name: int(width) for name, width in
             re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text)}
    cell = re.search(r'\n  cell \("?lovat_rwl"?\) \{', text)
    if not cell:
        raise ReportError(f"{path} has no cell lovat_rwl")
    header = re.compile(r'\n    (pin|bus)\("?(\w+)"?\) \{')
    direction_line = re.compile(r"direction : (\w+);")
    type_line = re.compile(r'bus_type : "?(\w+)"?;')
    ports = []
    for found in header.finditer(text, cell.end()):
        kind, name = found.groups()
        direction = direction_line.search(text, found.end())
        if not direction:
            raise ReportError(f"{path}: port {name} has no direction")
        width = None
        if kind == "bus":
            bus_type = type_line.search(text, found.end())
            if not bus_type or bus_type.group(1) not in types:
                raise ReportError(f"{path}: bus {name} has no known type")
            width = types[bus_type.group(1)]
        ports.append((name, direction.group(1), width))
    if len(ports) < 10:
        raise ReportError(f"{path}: only {len(ports)} ports found in cell lovat_rwl")
    return ports


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, direction, width in ports:
        if direction not in ("input", "output"):
            raise ReportError(f"model port {name} has direction {direction}")
        size = f"[{width - 1}:0] " if width else ""
        declarations.append(f"    {direction} {size}{name};")
        connections.append(f"        .{name}({name})")
    text = ("module lovat_rwl_model (\n" + ",\n".join(f"    {name}" for name, _, _ in ports) + "\n);\n"
            + "\n".join(declarations) + "\n\n    lovat_rwl u_block (\n" + ",\n".join(connections)
            + "\n    );\nendmodule\n")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)


def parse_results(lines, label):
    results = {}
    empty = []
    count = None
    for line in lines:
        found = RESULT_LINE.match(line)
        if found:
            interface, port, direction, first, first_value, second, second_value = found.groups()
            if first is None:
                empty.append(port)
            else:
                results[port] = {"interface": interface, "direction": direction,
                                 first: float(first_value), second: float(second_value)}
        measured = re.match(r"^compare measured (\d+) ports$", line)
        if measured:
            count = int(measured.group(1))
    if count is None or count != len(results):
        raise ReportError(f"session {label} gave no complete list of ports")
    return results, empty


def main():
    arguments = parse_arguments()
    liberty = {corner: files for corner, files in arguments.liberty}

    # inputs
    settings = read_config(arguments.config)
    roles = {corner["name"]: corner.get("role") for corner in settings.get("corner", [])}
    corners = list(roles)
    clocks = clock_words(settings, "func")
    load = board_load(settings.get("included", {}))
    report_file = need_file(os.path.join(arguments.run, "report.json"), "sign-off report")
    with open(report_file, encoding="utf-8") as stream:
        report = json.load(stream)
    check_layout(report, report_file, arguments.run, arguments.layout, arguments.sdc)
    view_spef = need_file(os.path.join(arguments.views, "lovat_rwl.spef"), "views' extraction")
    for path in [arguments.grade, arguments.session] + arguments.lefs:
        need_file(path, "input")
    for corner in corners:
        if corner not in liberty:
            raise ReportError(f"no Liberty given for corner {corner}")
        for path in liberty[corner].split():
            need_file(path, f"Liberty of {corner}")
        need_file(os.path.join(arguments.run, "parasitics", f"{corner}.spef"), f"sign-off extraction of {corner}")
        need_file(os.path.join(arguments.views, f"lovat_rwl_{corner}.lib"), f"Liberty view of {corner}")
    os.makedirs(arguments.work, exist_ok=True)
    for corner in corners:
        write_wrapper(liberty_ports(os.path.join(arguments.views, f"lovat_rwl_{corner}.lib")),
                      os.path.join(arguments.work, f"model_{corner}.v"))
    interfaces = " ".join("{%s} %s {%s}" % (interface, clock, patterns) for interface, clock, patterns in INTERFACES)

    def session(corner, side, spef=None, ports=None):
        label = f"{corner} {side}"
        environment = {"COMPARE_SIDE": "flat" if spef else "model", "COMPARE_CLOCKS": clocks, "COMPARE_LOAD": load,
                       "COMPARE_INTERFACES": interfaces, "COMPARE_PORTS": ports or "", "COMPARE_ROLE": roles[corner],
                       "COMPARE_GRADE": "" if side == "model" else arguments.grade}
        if spef:
            environment.update(COMPARE_LIBERTY=liberty[corner], COMPARE_LEFS=" ".join(arguments.lefs),
                               COMPARE_DEF=arguments.layout, COMPARE_SPEF=spef)
            command = ["openroad", "-exit", "-no_splash", "-threads", "1", arguments.session]
        else:
            environment.update(COMPARE_LIBERTY=os.path.join(arguments.views, f"lovat_rwl_{corner}.lib"),
                               COMPARE_WRAPPER=os.path.join(arguments.work, f"model_{corner}.v"))
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", arguments.session]
        lines, seconds = run_session(label, command, environment,
                                     os.path.join(arguments.work, f"{corner}_{side}.log"), arguments.timeout)
        results, empty = parse_results(lines, label)
        return results, empty, seconds

    # flat sessions on both extractions, then the model at the ports that the flat design times
    started = time.time()
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for corner in corners:
            futures[pool.submit(session, corner, "flat", os.path.join(arguments.run, "parasitics", f"{corner}.spef"))] = \
                (corner, "flat")
            futures[pool.submit(session, corner, "view_spef", view_spef)] = (corner, "view_spef")
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except ReportError as error:
                failures.append(str(error))
        if failures:
            raise ReportError("; ".join(sorted(failures)))
        futures = {}
        for corner in corners:
            chosen = os.path.join(arguments.work, f"ports_{corner}.txt")
            flat_ports = results[corner, "flat"][0]
            if set(flat_ports) != set(results[corner, "view_spef"][0]):
                raise ReportError(f"the flat sessions of {corner} time different ports on the two extractions")
            with open(chosen, "w", encoding="utf-8") as stream:
                stream.write("\n".join(sorted(flat_ports)) + "\n")
            for side in ("model", "model_grade"):
                futures[pool.submit(session, corner, side, None, chosen)] = (corner, side)
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except ReportError as error:
                failures.append(str(error))
        if failures:
            raise ReportError("; ".join(sorted(failures)))
    elapsed = time.time() - started

    # rows
    rows = []
    largest = {}
    unmodelled = []
    for corner in corners:
        flat = results[corner, "flat"][0]
        view = results[corner, "view_spef"][0]
        model, model_empty, _ = results[corner, "model"]
        graded = results[corner, "model_grade"][0]
        unmodelled += [f"{corner} {port}" for port in model_empty]
        order = [port for interface, _, _ in INTERFACES for port in sorted(flat) if flat[port]["interface"] == interface]
        for port in order:
            if port not in model:
                continue
            for figure in FIGURES[flat[port]["direction"]]:
                model_ps, flat_ps, view_ps, graded_ps = (side[port][figure] for side in (model, flat, view, graded))
                rows.append([corner, f"``{port}``", flat[port]["direction"], FIGURE_NAMES[figure], f"{model_ps:.1f}",
                             f"{flat_ps:.1f}", f"{model_ps - flat_ps:+.1f}", f"{view_ps:.1f}", f"{graded_ps:.1f}"])
                for kind, value in (("difference", model_ps - flat_ps), ("model", model_ps - view_ps),
                                    ("extraction", view_ps - flat_ps), ("graded", graded_ps - view_ps)):
                    for key in ((corner, kind), (corner, figure, kind)):
                        best = largest.get(key)
                        if best is None or abs(value) > abs(best[0]):
                            largest[key] = (value, port, FIGURE_NAMES[figure])

    # log
    with open(arguments.log, "w", encoding="utf-8") as stream:
        for (corner, side), (found, empty, seconds) in sorted(results.items()):
            stream.write(f"session {corner} {side}: {len(found)} ports timed, {seconds:.0f} s; "
                         f"no timing path at {' '.join(empty) if empty else 'none'}\n")

    # table and summary
    header = ["corner", "port", "direction", "figure", "model, ps", "flat, ps", "difference, ps",
              "flat on view SPEF, ps", "model with grade, ps"]
    summary_header = ["corner", "figure", "largest difference, ps", "at port", "model less flat on view SPEF, ps",
                      "model with grade less flat on view SPEF, ps"]
    summary_rows = []
    for corner in corners:
        for figure in ("setup", "hold", "max", "min"):
            if (corner, figure, "difference") not in largest:
                continue
            difference, port, _ = largest[corner, figure, "difference"]
            summary_rows.append([corner, FIGURE_NAMES[figure], f"{difference:+.1f}", f"``{port}``",
                                 f"{largest[corner, figure, 'model'][0]:+.1f}",
                                 f"{largest[corner, figure, 'graded'][0]:+.1f}"])
    extraction = ", ".join(f"{largest[corner, 'extraction'][0]:+.1f} ps at {corner} "
                           f"({largest[corner, 'extraction'][2]} at ``{largest[corner, 'extraction'][1]}``)"
                           for corner in corners)
    summary = (f"The largest differences of each corner and figure are below, each the largest in size over the "
               f"ports. The two extractions move a figure of the flat design by at most {extraction}.\n\n"
               + rst_table(summary_header, summary_rows))
    empty = sorted({port for corner in corners for port in results[corner, "flat"][1]})
    introduction = (
        f"The Liberty views in ``{arguments.views}`` are set against flat timing of ``{arguments.layout}`` in mode "
        f"func, with the sign-off run's extraction in ``{arguments.run}`` and with the views' own. Both sides have "
        f"the same port constraints (clocks alone, zero input and output delays, a {load} fF load and no driving "
        f"cell). The flat design takes the grade's derates of each corner and the model as written takes none. The "
        f"model with grade takes them as a top does that applies its own grade to the block's instance. A "
        f"difference is the model's figure less the flat one.")
    text = introduction + "\n\n" + rst_table(header, rows) + "\n\n" + summary + "\n"
    if empty:
        text += f"\nPorts without a timing path in the flat design, left out: {', '.join(f'``{port}``' for port in empty)}.\n"
    if unmodelled:
        text += f"\nPorts that the flat design times and the model does not: {', '.join(unmodelled)}.\n"
    with open(arguments.out, "w", encoding="utf-8") as stream:
        stream.write(text)
    worst = {corner: largest[corner, "difference"] for corner in corners}
    print("view_compare: " + ", ".join(f"{corner} largest {value:+.1f} ps ({figure} at {port})"
                                       for corner, (value, port, figure) in worst.items())
          + f"; {len(rows)} figures, sessions {elapsed:.0f} s; {arguments.out}")
    if unmodelled:
        print(f"view_compare FAIL: the model has no timing at {', '.join(unmodelled)}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"view_compare FAIL: {error}")
        sys.exit(1)
