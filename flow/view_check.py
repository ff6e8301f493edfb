import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import sys
import time

from report_sessions import ReportError, check_layout, mode_clocks, need_file, read_config, rst_table, run_session

# Every port outside these belongs to the core clock; the last scan chain holds the fabric flops.
FABRIC_BUSES = {"hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready",
                "hrdata", "hreadyout", "hresp", "irq", "hresetn"}
FABRIC_BITS = {"scan_in[15]", "scan_out[15]"}
CLOCK_PORTS = ("clk", "hclk")
TEST_CONTROLS = ("scan_en", "test_mode")
RESETS = ("rst_n", "hresetn")
SHIFT_MODES = ("shift", "shift_fresh")

OPTIMISM_BOUND = 2.0
PESSIMISM_BOUND = {"clk": 10.0, "hclk": 40.0}

KINDS = ("setup", "hold", "max", "min", "through max", "through min")
KIND_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, max", "min": "clock to output, min",
              "through max": "port to port, max", "through min": "port to port, min"}

PORT_LINE = re.compile(r"^check port (\S+) (input|output|inout)$")
ARC_LINE = re.compile(r"^check arc (\S+) (setup|hold|max|min) (-?\d+\.\d+)$")
THROUGH_LINE = re.compile(r"^check through (\S+) (\S+) (max|min) (-?\d+\.\d+)$")
NONE_LINE = re.compile(r"^check none (\S+) (max|min)$")
DONE_LINE = re.compile(r"^check done (\d+) ports$")
SPEF_LINE = re.compile(r"^session parasitics \S+: \d+ unannotated drivers, none with a load$")

# Tool lines that judge nothing. Any other warning or error fails the session, since the check
# cannot tell a harmless one from a lost constraint. The kit's SIMPLE libraries give a few cells a
# timing group on an output pin, which the reader drops.
QUIET_LINES = [re.compile(pattern) for pattern in (
    r"^\s*$",
    r"^\[INFO [A-Z]+-\d+\] ",
    r"^(\[WARNING STA-1212\]|Warning 1212:) \S+\.lib(\.gz)? line \d+, timing group from output port\.$",
)]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--session", default="flow/view_check.tcl")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def port_clock(name):
    if name in FABRIC_BITS or name.split("[")[0] in FABRIC_BUSES:
        return "hclk"
    return "clk"


def expand(ports):
    """Port bits by name, each with its direction, from name: (direction, (msb, lsb) or None)."""
    bits = {}
    for name, (direction, bus) in ports.items():
        if bus is None:
            bits[name] = direction
        else:
            low, high = sorted(bus)
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# views

def read_manifest(views, settings):
    path = need_file(os.path.join(views, "views.csv"), "manifest")
    with open(path, newline="", encoding="utf-8") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"mode", "corner", "analysis", "file"}:
        raise ReportError(f"{path} has not the columns mode, corner, analysis and file")
    expected = [(mode["name"], corner) for mode in settings.get("mode", []) for corner in mode.get("corners", [])]
    conditions = {}
    for row in rows:
        key = (row["mode"], row["corner"])
        if key not in expected:
            raise ReportError(f"{path} names condition {row['mode']} {row['corner']}, which sign-off does not time")
        if row["analysis"] not in ("late", "early", "both"):
            raise ReportError(f"{path}: analysis {row['analysis']} of {row['mode']} {row['corner']} is not late, "
                              f"early or both")
        files = conditions.setdefault(key, {})
        for analysis in (("late", "early") if row["analysis"] == "both" else (row["analysis"],)):
            if analysis in files:
                raise ReportError(f"{path} gives two {analysis} models of {row['mode']} {row['corner']}")
            files[analysis] = need_file(os.path.join(views, row["file"]), f"model of {row['mode']} {row['corner']}")
    missing = [f"{mode} {corner}" for mode, corner in expected if set(conditions.get((mode, corner), {})) !=
               {"late", "early"}]
    if len(missing) == len(expected):
        raise ReportError(f"{path} gives no condition with both a late and an early model")
    present = [(mode, corner, conditions[mode, corner]) for mode, corner in expected
               if f"{mode} {corner}" not in missing]
    return present, missing


def liberty_ports(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    cell = re.search(r'\n  cell \("?lovat_rwl"?\) \{', text)
    if not cell:
        raise ReportError(f"{path} has no cell lovat_rwl")
    types = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{([^}]*)\}', text[:cell.start()]):
        start = re.search(r"bit_from : (\d+);", body)
        end = re.search(r"bit_to : (\d+);", body)
        if not start or not end:
            raise ReportError(f"{path}: bus type {name} has no bit range")
        types[name] = (int(start.group(1)), int(end.group(1)))
    header = re.compile(r'\n    (pin|bus)\("?([\w\[\]]+)"?\) \{')
    ports = {}
    bits = {}
    for found in header.finditer(text, cell.end()):
        kind, name = found.groups()
        following = header.search(text, found.end())
        body = text[found.end():following.start() if following else len(text)]
        direction = re.search(r"\n      direction : (\w+);", body)
        if not direction:
            raise ReportError(f"{path}: port {name} has no direction")
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            if bit.group(1) not in ports or ports[bit.group(1)][1] is None:
                raise ReportError(f"{path}: pin {name} belongs to no bus")
            if direction.group(1) != ports[bit.group(1)][0]:
                raise ReportError(f"{path}: pin {name} has another direction than its bus")
            bits.setdefault(bit.group(1), set()).add(int(bit.group(2)))
            continue
        bus = None
        if kind == "bus":
            bus_type = re.search(r'\n      bus_type : "?(\w+)"?;', body)
            if not bus_type or bus_type.group(1) not in types:
                raise ReportError(f"{path}: bus {name} has no known type")
            bus = types[bus_type.group(1)]
        ports[name] = (direction.group(1), bus)
    for name, (direction, bus) in ports.items():
        if bus is not None and bits.get(name, set()) != set(range(min(bus), max(bus) + 1)):
            missing = sorted(set(range(min(bus), max(bus) + 1)) - bits.get(name, set()))
            raise ReportError(f"{path}: bus {name} lacks the pins of bits {', '.join(map(str, missing))}")
    return ports


def lef_ports(path):
    with open(need_file(path, "LEF view"), encoding="utf-8") as stream:
        text = stream.read()
    macro = re.search(r"^MACRO lovat_rwl\s*$(.*?)^END lovat_rwl\s*$", text, re.M | re.S)
    if not macro:
        raise ReportError(f"{path} has no macro lovat_rwl")
    bits = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", body)
        if not direction:
            raise ReportError(f"{path}: pin {name} has no direction")
        bits[name] = direction.group(1).lower()
    ports = {}
    indices = {}
    for name, direction in bits.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = found.group(1) if found else name
        if found:
            indices.setdefault(base, []).append(int(found.group(2)))
        if base in ports and ports[base][0] != direction:
            raise ReportError(f"{path}: bus {base} has bits of both directions")
        ports[base] = (direction, None)
    for base, numbers in indices.items():
        if sorted(numbers) != list(range(min(numbers), max(numbers) + 1)):
            raise ReportError(f"{path}: bus {base} has gaps in its bits")
        ports[base] = (ports[base][0], (max(numbers), min(numbers)))
    return ports


def netlist_ports(path):
    with open(need_file(path, "netlist view"), encoding="utf-8") as stream:
        text = stream.read()
    module = re.search(r"^module lovat_rwl\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ReportError(f"{path} has no module lovat_rwl")
    listed = [name.strip().lstrip("\\") for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;",
                                                 module.group(2), re.M):
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    if sorted(listed) != sorted(ports):
        raise ReportError(f"{path}: the port list of module lovat_rwl and its declarations differ")
    return ports


def compare_ports(reference, other, label):
    problems = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{label} lacks port {name}")
        elif name not in reference:
            problems.append(f"{label} has port {name}, which the netlist view lacks")
        elif other[name] != reference[name]:
            direction, bus = other[name]
            problems.append(f"{label} has {name} as {direction}{'' if bus is None else ' [%d:%d]' % bus}, the "
                            f"netlist view as {reference[name][0]}"
                            f"{'' if reference[name][1] is None else ' [%d:%d]' % reference[name][1]}")
    return problems


# An extraction without its header lines of date and program, which a writer may fill in its own way.
def extraction_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith((b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION")):
                digest.update(line)
    return digest.hexdigest()


def write_wrapper(ports, path):
    declarations = []
    for name, (direction, bus) in ports.items():
        if direction not in ("input", "output"):
            raise ReportError(f"model port {name} has direction {direction}")
        size = "" if bus is None else f"[{bus[0]}:{bus[1]}] "
        declarations.append(f"    {direction} {size}{name};")
    text = ("module lovat_rwl_model (\n" + ",\n".join(f"    {name}" for name in ports) + "\n);\n"
            + "\n".join(declarations) + "\n\n    lovat_rwl u_block (\n"
            + ",\n".join(f"        .{name}({name})" for name in ports) + "\n    );\nendmodule\n")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)


# sessions

def unparsed(lines, label, log):
    for line in lines:
        if line.startswith("check ") or SPEF_LINE.match(line):
            continue
        if not any(pattern.match(line) for pattern in QUIET_LINES):
            raise ReportError(f"session {label} printed an unparsed line: {line.strip()[:160]}, see {log}")


def parse_timing(lines, label, log, expected):
    design = {}
    arcs = {}
    empty = set()
    done = None
    for line in lines:
        if not line.startswith("check "):
            continue
        for pattern in (PORT_LINE, ARC_LINE, THROUGH_LINE, NONE_LINE, DONE_LINE):
            found = pattern.match(line)
            if found:
                break
        else:
            raise ReportError(f"session {label} printed an unparsed line: {line.strip()[:160]}, see {log}")
        if pattern is PORT_LINE:
            design[found.group(1)] = found.group(2)
        elif pattern is ARC_LINE:
            arcs[found.group(1), found.group(2)] = float(found.group(3))
        elif pattern is THROUGH_LINE:
            arcs[f"{found.group(1)} to {found.group(2)}", f"through {found.group(3)}"] = float(found.group(4))
        elif pattern is NONE_LINE:
            empty.add((found.group(1), found.group(2)))
        else:
            done = int(found.group(1))
    if done is None:
        raise ReportError(f"session {label} ended without its port count, see {log}")
    if done != expected:
        raise ReportError(f"session {label} timed {done} ports of {expected}, see {log}")
    unparsed(lines, label, log)
    return design, arcs, empty


def parse_sdc(lines, label, log):
    inside = False
    unmatched = []
    finished = False
    for line in lines:
        if line.startswith("check sdc begin"):
            inside = True
        elif line == "check sdc end":
            inside = False
            finished = True
        elif inside and line.strip():
            unmatched.append(line.strip())
    if not finished:
        raise ReportError(f"session {label} did not read its SDC view to the end, see {log}")
    unparsed(lines[:lines.index(next(line for line in lines if line.startswith("check sdc begin")))], label, log)
    return unmatched


def main():
    arguments = parse_arguments()
    part = arguments.part
    liberty = {corner: files for corner, files in arguments.liberty}

    # inputs
    settings = read_config(arguments.config)
    roles = {corner["name"]: corner.get("role") for corner in settings.get("corner", [])}
    loads = [port["load_ff"] for port in settings["included"].get("timing", {}).get("port", []) if "load_ff" in port]
    if len(loads) != 1:
        raise ReportError("the limits give no single board load")
    load = f"{loads[0]:g}"
    unread = {name for allowed in settings.get("allow", []) if allowed.get("what") == "unread_input"
              for name in allowed.get("names", [])}
    report_file = need_file(os.path.join(arguments.run, "report.json"), "sign-off report")
    with open(report_file, encoding="utf-8") as stream:
        check_layout(json.load(stream), report_file, arguments.run, arguments.layout, arguments.sdc)
    for path in [arguments.grade, arguments.session] + arguments.lefs:
        need_file(path, "input")
    conditions, missing = read_manifest(arguments.views, settings)
    failures = [f"manifest: no late and early model of {condition}" for condition in missing]
    misses = []
    corners = list(roles)
    liberty_copies = {}
    modes = [mode["name"] for mode in settings.get("mode", [])]
    # Sign-off reads its own copy of a kit library where it has one (its sequential cells, whose
    # clock gates pass the clock with the enable held), so the flat side does too.
    for corner in corners:
        if corner not in liberty:
            raise ReportError(f"no kit Liberty given for corner {corner}")
        files = []
        for path in liberty[corner].split():
            need_file(path, f"kit Liberty of {corner}")
            copy = os.path.join(arguments.run, "liberty", os.path.abspath(path).lstrip("/"))
            files.append(copy if os.path.isfile(copy) else path)
        liberty[corner] = " ".join(files)
        liberty_copies[corner] = sum(1 for path in files if path.startswith(arguments.run))
        need_file(os.path.join(arguments.run, "parasitics", f"{corner}.spef"), f"sign-off extraction of {corner}")
        need_file(os.path.join(arguments.views, f"lovat_rwl_{corner}.spef"), f"SPEF view of {corner}")
    for mode in modes:
        need_file(os.path.join(arguments.views, f"lovat_rwl_{mode}.sdc"), f"SDC view of {mode}")
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    # pins of the Liberty, LEF and netlist views
    netlist = netlist_ports(os.path.join(arguments.views, "lovat_rwl.v"))
    pin_problems = compare_ports(netlist, lef_ports(os.path.join(arguments.views, "lovat_rwl.lef")), "LEF view")
    models = sorted({path for _, _, files in conditions for path in files.values()})
    model_ports = {}
    for path in models:
        model_ports[path] = liberty_ports(path)
        pin_problems += compare_ports(netlist, model_ports[path], f"Liberty view {os.path.basename(path)}")
    failures += [f"pins: {problem}" for problem in pin_problems]
    directions = expand(netlist)
    timed_ports = {name: port_clock(name) for name in directions if name not in CLOCK_PORTS}
    ports_file = os.path.join(arguments.work, "ports.txt")
    with open(ports_file, "w", encoding="utf-8") as stream:
        stream.write("".join(f"{name} {clock}\n" for name, clock in sorted(timed_ports.items())))

    # SPEF views against sign-off's extraction
    extraction_rows = []
    for corner in corners:
        view = os.path.join(arguments.views, f"lovat_rwl_{corner}.spef")
        same = extraction_hash(view) == extraction_hash(os.path.join(arguments.run, "parasitics", f"{corner}.spef"))
        extraction_rows.append([corner, f"``{view}``", "same" if same else "differs"])
        if not same:
            failures.append(f"extraction: the SPEF view of {corner} is not sign-off's extraction")

    # sessions
    def clock_words(mode):
        words = []
        for clock in mode_clocks(settings, mode):
            hold, setup = clock["uncertainty_ns"]
            words += [clock["name"], f"{clock['period_ns'] * 1000:g}", f"{setup * 1000:g}", f"{hold * 1000:g}"]
        return " ".join(words)

    def case_words(mode):
        value = 1 if mode in SHIFT_MODES else 0
        return " ".join(f"{port} {value}" for port in TEST_CONTROLS)

    def timing_session(mode, corner, side, analysis, model=None):
        label = f"{mode} {corner} {side} {analysis}"
        environment = {"VIEW_CHECK_SIDE": "flat" if side == "flat" else "model", "VIEW_CHECK_CLOCKS": clock_words(mode),
                       "VIEW_CHECK_CASE": case_words(mode), "VIEW_CHECK_LOAD": load,
                       "VIEW_CHECK_PORTS": ports_file, "VIEW_CHECK_ANALYSIS": analysis}
        if side == "flat":
            environment.update(VIEW_CHECK_LIBERTY=liberty[corner], VIEW_CHECK_LEFS=" ".join(arguments.lefs),
                               VIEW_CHECK_DEF=arguments.layout, VIEW_CHECK_MODE=mode, VIEW_CHECK_ROLE=roles[corner],
                               VIEW_CHECK_SPEF=os.path.join(arguments.run, "parasitics", f"{corner}.spef"),
                               VIEW_CHECK_GRADE=arguments.grade)
            command = ["openroad", "-exit", "-no_splash", "-threads", "1", arguments.session]
        else:
            wrapper = os.path.join(arguments.work, f"model_{mode}_{corner}_{analysis}.v")
            write_wrapper(model_ports[model], wrapper)
            pins = expand(model_ports[model])
            ports = {name: clock for name, clock in timed_ports.items() if name in pins}
            model_ports_file = os.path.join(arguments.work, f"ports_{mode}_{corner}_{analysis}.txt")
            with open(model_ports_file, "w", encoding="utf-8") as stream:
                stream.write("".join(f"{name} {clock}\n" for name, clock in sorted(ports.items())))
            environment.update(VIEW_CHECK_LIBERTY=model, VIEW_CHECK_NETLIST=wrapper, VIEW_CHECK_TOP="lovat_rwl_model",
                               VIEW_CHECK_PORTS=model_ports_file)
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", arguments.session]
        log = os.path.join(arguments.work, f"{mode}_{corner}_{side}_{analysis}.log")
        lines, seconds = run_session(label, command, environment, log, arguments.timeout)
        return parse_timing(lines, label, log, len(timed_ports if side == "flat" else ports)), seconds

    def sdc_session(mode):
        label = f"{mode} SDC view"
        environment = {"VIEW_CHECK_SIDE": "sdc", "VIEW_CHECK_LIBERTY": liberty[corners[0]],
                       "VIEW_CHECK_NETLIST": os.path.join(arguments.views, "lovat_rwl.v"),
                       "VIEW_CHECK_TOP": "lovat_rwl",
                       "VIEW_CHECK_SDC": os.path.join(arguments.views, f"lovat_rwl_{mode}.sdc")}
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", arguments.session]
        log = os.path.join(arguments.work, f"{mode}_sdc.log")
        lines, seconds = run_session(label, command, environment, log, arguments.timeout)
        return parse_sdc(lines, label, log), seconds

    jobs = {}
    for mode, corner, files in conditions:
        jobs[mode, corner, "flat", "both"] = (timing_session, (mode, corner, "flat", "both"))
        if files["late"] == files["early"]:
            jobs[mode, corner, "model", "both"] = (timing_session, (mode, corner, "model", "both", files["late"]))
        else:
            for analysis in ("late", "early"):
                jobs[mode, corner, "model", analysis] = (timing_session,
                                                         (mode, corner, "model", analysis, files[analysis]))
    for mode in modes:
        jobs[mode, "sdc"] = (sdc_session, (mode,))
    results = {}
    seconds = {}
    session_failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        # flat sessions first, as they are the long ones
        futures = {pool.submit(function, *parameters): key for key, (function, parameters) in
                   sorted(jobs.items(), key=lambda item: "flat" not in item[0])}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]], seconds[futures[future]] = future.result()
            except ReportError as error:
                session_failures.append(str(error))
    if session_failures:
        raise ReportError("; ".join(sorted(session_failures)))
    elapsed = time.time() - started

    # SDC views
    sdc_rows = []
    for mode in modes:
        unmatched = results[mode, "sdc"]
        sdc_rows.append([mode, f"``lovat_rwl_{mode}.sdc``", str(len(unmatched)),
                         unmatched[0] if unmatched else ""])
        if unmatched:
            failures.append(f"pins: the SDC view of {mode} has {len(unmatched)} unmatched objects, the first: "
                            f"{unmatched[0][:120]}")

    # arcs of each condition
    worst_rows = []
    reasons = {}
    for mode, corner, files in conditions:
        flat_design, flat, _ = results[mode, corner, "flat", "both"]
        model = {}
        for key in [key for key in results if key[:3] == (mode, corner, "model")]:
            model.update(results[key][1])
        condition = f"{mode} {corner}"
        design_problems = compare_ports({name: (direction, None) for name, direction in directions.items()},
                                        {name: (direction, None) for name, direction in flat_design.items()},
                                        f"the routed design of {condition}")
        failures += [f"pins: {problem}" for problem in design_problems]

        one_side = []
        unexplained = []
        for port in sorted(set(timed_ports)):
            for analysis in ("max", "min"):
                kind = ("setup" if analysis == "max" else "hold") if directions[port] == "input" else analysis
                on_flat = (port, kind) in flat
                on_model = (port, kind) in model
                if on_flat != on_model:
                    one_side.append(f"{KIND_NAMES[kind]} at {port} on the {'flat' if on_flat else 'model'} side")
                elif not on_flat:
                    if port in TEST_CONTROLS:
                        reason = "held by case analysis"
                    elif port in RESETS and kind == "hold":
                        reason = "asynchronous reset, its hold a false path in every mode's constraints"
                    elif port in unread or port.split("[")[0] in unread:
                        reason = "unread input, allowed as unread_input"
                    else:
                        reason = None
                        unexplained.append(f"{KIND_NAMES[kind]} at {port}")
                    if reason:
                        reasons.setdefault((port, reason), set()).add(condition)
        for key in sorted(set(flat) | set(model)):
            if key[1].startswith("through") and (key in flat) != (key in model):
                one_side.append(f"{KIND_NAMES[key[1]]} from {key[0]} on the {'flat' if key in flat else 'model'} side")
        if one_side:
            failures.append(f"{condition}: {len(one_side)} arcs timed on one side alone, {', '.join(one_side[:4])}"
                            + (", ..." if len(one_side) > 4 else ""))
        if unexplained:
            failures.append(f"{condition}: {len(unexplained)} arcs missing on both sides with no reason, "
                            f"{', '.join(unexplained[:4])}" + (", ..." if len(unexplained) > 4 else ""))

        for kind in KINDS:
            keys = [key for key in flat if key[1] == kind and key in model]
            if not keys:
                continue
            # optimism is positive where the model promises the chip more than the layout gives
            optimism = {}
            for key in keys:
                difference = model[key] - flat[key]
                optimism[key] = difference if kind in ("min", "through min") else -difference
            most_optimistic = max(keys, key=lambda key: optimism[key])
            most_pessimistic = min(keys, key=lambda key: optimism[key])
            worst_rows.append([mode, corner, KIND_NAMES[kind], str(len(keys)),
                               f"{optimism[most_optimistic]:+.1f}", f"``{most_optimistic[0]}``",
                               f"{-optimism[most_pessimistic]:+.1f}", f"``{most_pessimistic[0]}``"])
            over = [key for key in keys if optimism[key] > OPTIMISM_BOUND]
            if over:
                misses.append(("view_optimism", optimism[most_optimistic],
                               f"{condition} {KIND_NAMES[kind]}: {len(over)} arcs over {OPTIMISM_BOUND:g} ps "
                               f"optimistic, {optimism[most_optimistic]:.1f} ps at {most_optimistic[0]}"))
            for clock, bound in PESSIMISM_BOUND.items():
                over = [key for key in keys if port_clock(key[0].split()[0]) == clock and -optimism[key] > bound]
                if over:
                    worst = min(over, key=lambda key: optimism[key])
                    misses.append((f"view_pessimism_{clock}", -optimism[worst],
                                   f"{condition} {KIND_NAMES[kind]}: {len(over)} {clock} arcs over {bound:g} ps "
                                   f"pessimistic, {-optimism[worst]:.1f} ps at {worst[0]}"))

    # bounds missed and listed
    # A miss of a bound whose row in the pending list gives a best figure no smaller than the miss
    # stays open; any other miss fails, as does a row without a best figure.
    pending = read_pending(arguments.pending)
    open_items = []
    for key, figure, text in misses:
        if key not in pending:
            failures.append(text)
            continue
        best = re.search(r"best figure ([0-9.]+) ps", pending[key])
        if not best:
            failures.append(f"{text}; the pending row {key} gives no best figure")
        elif round(figure, 1) > float(best.group(1)):
            failures.append(f"{text}; beyond the pending row {key}'s best figure of {best.group(1)} ps")
        else:
            open_items.append(f"{text} (pending {key})")

    # report
    if failures:
        verdict = f"view check FAIL {part}: " + "; ".join(failures)
    elif open_items:
        verdict = f"view check PENDING {part}: " + "; ".join(open_items)
    else:
        verdict = f"view check PASS {part}"
    copies = " and ".join(sorted({str(count) for count in liberty_copies.values()}))
    session_rows = [[" ".join(key), f"{seconds[key]:.0f}"] for key in sorted(seconds)]
    reason_rows = [[f"``{port}``", reason, ", ".join(sorted(found))]
                   for (port, reason), found in sorted(reasons.items())]
    text = (f"View check of {part}\n{'=' * (len(f'View check of {part}'))}\n\n"
            f"The views in ``{arguments.views}`` are set against flat timing of ``{arguments.layout}`` on sign-off's "
            f"extraction in ``{arguments.run}/parasitics``, in every mode and corner of the manifest. Both sides "
            f"have zero input and output delays on each port's own clock, a {load} fF load, no driving cell and the "
            f"mode's case analysis. The flat design reads the kit libraries as sign-off reads them, "
            f"{copies} files of each corner from the run's own copies, and takes the derates of its sign-off. "
            f"The models take no derate. "
            f"Optimism is the amount by which a model promises the chip more than the routed block gives (a smaller "
            f"setup or hold requirement, a shorter maximum or a longer minimum), and pessimism the reverse, so a "
            f"negative pessimism means that every arc of its row is optimistic. The bounds are "
            f"{OPTIMISM_BOUND:g} ps of optimism, and {PESSIMISM_BOUND['clk']:g} ps of pessimism at a "
            f"core-clock port and {PESSIMISM_BOUND['hclk']:g} ps at a fabric-clock port.\n\n"
            + rst_table(["mode", "corner", "arc", "arcs", "optimism, ps", "at", "pessimism, ps", "at"], worst_rows)
            + "\n\nPorts without an arc on either side:\n\n"
            + rst_table(["port", "reason", "conditions"], reason_rows or [["none", "", ""]])
            + f"\n\nPins of the Liberty, LEF and netlist views: "
            + (f"{len(pin_problems)} mismatches." if pin_problems else "the same signal ports, directions and bus "
               "ranges.") + "\n\n"
            + rst_table(["mode", "SDC view", "unmatched objects", "first"], sdc_rows) + "\n\n"
            + rst_table(["corner", "SPEF view", "against sign-off's extraction"], extraction_rows) + "\n\n"
            + rst_table(["session", "time, s"], session_rows) + "\n\n"
            + (("Failures:\n\n" + "\n".join(f"- {failure}" for failure in failures) + "\n\n") if failures else "")
            + (("Bounds missed and listed in the pending list:\n\n" + "\n".join(f"- {item}" for item in open_items)
                + "\n\n") if open_items else "")
            + f"Sessions took {elapsed:.0f} s.\n\n{verdict}\n")
    with open(arguments.out, "w", encoding="utf-8") as stream:
        stream.write(text)
    print(verdict)
    return 0 if not failures else 1


def read_pending(path):
    rows = {}
    with open(need_file(path, "pending list"), encoding="utf-8") as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


if __name__ == "__main__":
    part = sys.argv[sys.argv.index("--part") + 1] if "--part" in sys.argv[:-1] else "lovat_rwl"
    try:
        status = main()
    except ReportError as error:
        print(f"view check FAIL {part}: {error}")
        status = 1
    sys.exit(status)
