#!/usr/bin/env python3
"""Small-signal capacitance between VDD and VSS of the kit's decap cells, from ngspice."""
import argparse
import concurrent.futures
import csv
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVOURS = ("R", "L", "SL")

# model card, supply (V) and temperature (C) of the kit's Liberty corners
CORNERS = {
    "TT": ("7nm_TT.pm", 0.70, 25),
    "SS": ("7nm_SS.pm", 0.63, 100),
    "FF": ("7nm_FF.pm", 0.77, 0),
}

# The extractor joins some nodes with 10 uohm resistors, next to which the bias point failed to
# converge at some corners. They are raised to 1 mohm, still far below any channel resistance.
MIN_RESISTANCE = 1e-3

# Every node inside the cell must lie within this many volts of a rail at the bias point, so that a
# cell whose cross-coupled gates settled away from the rails fails instead of giving a low figure.
RAIL_MARGIN = 0.05

# seconds a deck may take, against well under one in a normal run
TIMEOUT = 120

NODE = re.compile(r"^(xdecap\.\S+|vsupply#branch)\s+=\s+(\S+)\s*$")
RESULT = re.compile(r"^decap_result\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


class Failure(Exception):
    pass


def read_subcircuits(path):
    """Every subcircuit of a SPICE netlist, as statements with their continuation lines joined."""
    subcircuits = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("*"):
                continue
            if line.startswith("+"):
                if name is not None and body:
                    body[-1] += " " + line[1:].strip()
                continue
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".subckt":
                name = words[1]
                body = [line]
            elif keyword == ".ends":
                if name is not None:
                    body.append(".ends")
                    subcircuits[name] = body
                name = None
            elif name is not None:
                body.append(line)
    return subcircuits


def ngspice_statement(statement):
    # drop the extractor's $X=, $w=, $layer= annotations
    statement = re.split(r"\s\$", statement, maxsplit=1)[0].rstrip()
    words = statement.split()
    if words[0][0] in "Mm":
        # The compact model is an OSDI device, which ngspice names with N. BSIM-CMG takes the fin
        # count and has no W, so the drawn width is dropped.
        words[0] = "N" + words[0]
        words = [word for word in words if not word.lower().startswith("w=")]
    elif words[0][0] in "Rr" and re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", words[3], re.I):
        if float(words[3]) < MIN_RESISTANCE:
            words[3] = "%g" % MIN_RESISTANCE
    return " ".join(words)


def cell_netlist(subcircuits, cell):
    """The cell's subcircuit and those it instantiates, innermost first, in ngspice's syntax."""
    if cell not in subcircuits:
        raise Failure("the kit netlist has no subcircuit %s" % cell)
    ordered = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in ordered:
            continue
        if name not in subcircuits:
            raise Failure("%s instantiates %s, which the kit netlist lacks" % (cell, name))
        ordered.append(name)
        for statement in subcircuits[name]:
            if statement[0] in "Xx":
                pending.append(ngspice_statement(statement).split()[-1])
    lines = []
    for name in reversed(ordered):
        lines += [ngspice_statement(statement) for statement in subcircuits[name]]
        lines.append("")
    return lines


def cell_area(path, cell):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+%s\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(cell), text, re.M | re.S)
    if not match:
        raise Failure("%s has no size for %s" % (path, cell))
    return float(match.group(1)), float(match.group(2))


def write_deck(folder, cell, corner, kit, frequency, subcircuit_lines):
    model, supply, temperature = CORNERS[corner]
    path = os.path.join(folder, "%s_%s.sp" % (cell, corner))
    lines = [
        "* %s at %s, %.2f V, %d C" % (cell, corner, supply, temperature),
        ".include %s" % os.path.join(kit, "models", "ngspice", model),
        ".temp %d" % temperature,
        "",
    ]
    lines += subcircuit_lines
    lines += [
        "vsupply vdd 0 dc %.3f ac 1" % supply,
        "xdecap 0 vdd %s" % cell,
        "",
        ".control",
        "op",
        "print all",
        "ac lin 1 %g %g" % (frequency, frequency),
        "let current_real = real(vsupply#branch)",
        "let current_imag = imag(vsupply#branch)",
        "echo decap_result $&frequency $&current_real $&current_imag",
        ".endc",
        ".end",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(ngspice, folder, deck):
    log_path = deck[:-3] + ".log"
    try:
        completed = subprocess.run([ngspice, "-b", os.path.basename(deck)], cwd=folder,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   timeout=TIMEOUT)
    except subprocess.TimeoutExpired as timeout:
        with open(log_path, "w") as handle:
            handle.write(timeout.stdout.decode(errors="replace") if timeout.stdout else "")
        raise Failure("%s: ngspice ran past %d s, see %s" % (deck, TIMEOUT, log_path))
    with open(log_path, "w") as handle:
        handle.write(completed.stdout)
    output = completed.stdout.splitlines()

    errors = [line.strip() for line in output if re.match(r"\s*error", line, re.I)]
    if completed.returncode != 0 or errors:
        detail = errors[0] if errors else "exit status %d" % completed.returncode
        raise Failure("%s failed (%s), see %s" % (deck, detail, log_path))

    bias = {}
    for line in output:
        if line.startswith("xdecap.") or line.startswith("vsupply#branch"):
            match = NODE.match(line)
            try:
                bias[match.group(1)] = float(match.group(2))
            except (AttributeError, ValueError):
                raise Failure("%s: cannot parse the bias point line '%s'" % (deck, line))
    if "vsupply#branch" not in bias or len(bias) < 2:
        raise Failure("%s: no bias point of the cell's nodes, see %s" % (deck, log_path))

    results = [line for line in output if line.startswith("decap_result")]
    if len(results) != 1:
        raise Failure("%s: %d result lines instead of one, see %s" % (deck, len(results), log_path))
    match = RESULT.match(results[0])
    try:
        frequency, current_real, current_imag = (float(value) for value in match.groups())
    except (AttributeError, ValueError):
        raise Failure("%s: cannot parse the result line '%s'" % (deck, results[0]))
    return bias, frequency, complex(current_real, current_imag)


def measure(ngspice, folder, cell, corner, kit, frequency, subcircuit_lines):
    deck = write_deck(folder, cell, corner, kit, frequency, subcircuit_lines)
    bias, frequency, current = simulate(ngspice, folder, deck)

    supply = CORNERS[corner][1]
    for node, voltage in sorted(bias.items()):
        if node.startswith("xdecap.") and not min(abs(voltage), abs(voltage - supply)) <= RAIL_MARGIN:
            raise Failure("%s at %s: node %s is at %.3f V, away from both rails" % (cell, corner, node, voltage))

    # The branch current of a source flows into its positive node, so the cell's admittance is
    # minus that current for the source's 1 V AC amplitude.
    admittance = -current
    capacitance = admittance.imag / (2 * math.pi * frequency)
    if not capacitance > 0:
        raise Failure("%s at %s: capacitance %.4g F is not positive" % (cell, corner, capacitance))
    series_resistance = (1 / admittance).real
    leakage = -bias["vsupply#branch"]
    return capacitance, series_resistance, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--cells", nargs="+", default=list(CELLS), help="cell names without the flavour suffix")
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=FLAVOURS)
    parser.add_argument("--corners", nargs="+", default=["TT"], choices=sorted(CORNERS))
    parser.add_argument("--frequency", type=float, default=1e9, help="AC frequency in Hz")
    parser.add_argument("--jobs", type=int, default=1, help="decks run side by side")
    parser.add_argument("--out", help="CSV file for the table")
    parser.add_argument("--kit", default="/opt/pdk/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "lef"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--def", dest="def_file", help="layout whose decap cells are totalled")
    arguments = parser.parse_args()

    try:
        if not arguments.frequency > 0 or arguments.jobs < 1:
            raise Failure("the frequency and the job count must be positive")
        ngspice = shutil.which(arguments.ngspice)
        if ngspice is None:
            raise Failure("ngspice not found (%s)" % arguments.ngspice)
        osdi = os.path.join(arguments.kit, "models", "osdi", "bsimcmg.osdi")
        if not os.path.isfile(osdi):
            raise Failure("no BSIM-CMG OSDI library at %s" % osdi)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        # ngspice's OpenMP build runs two threads a deck unless told otherwise
        with open(os.path.join(work, ".spiceinit"), "w") as handle:
            handle.write("osdi %s\nset num_threads=1\n" % osdi)

        runs = []
        for flavour in arguments.flavours:
            netlist = os.path.join(arguments.kit, "netlist", "asap7sc7p5t_28_%s.sp" % flavour)
            lef = os.path.join(arguments.lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
            try:
                subcircuits = read_subcircuits(netlist)
                for base in arguments.cells:
                    cell = "%s_ASAP7_75t_%s" % (base, flavour)
                    subcircuit_lines = cell_netlist(subcircuits, cell)
                    width, height = cell_area(lef, cell)
                    for corner in arguments.corners:
                        runs.append((base, flavour, corner, cell, width * height, subcircuit_lines))
            except OSError as error:
                raise Failure(str(error))

        pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)
        futures = [pool.submit(measure, ngspice, work, cell, corner, arguments.kit, arguments.frequency, lines)
                   for _, _, corner, cell, _, lines in runs]
        try:
            results = [future.result() for future in futures]
        finally:
            pool.shutdown(cancel_futures=True)
    except Failure as error:
        print("decap_capacitance FAIL: %s" % error)
        return 1

    header = ["cell", "flavour", "corner", "vdd_v", "temp_c", "cap_ff", "area_um2", "cap_ff_per_um2",
              "esr_ohm", "leakage_pa"]
    rows = []
    for (base, flavour, corner, _, area, _), (capacitance, series_resistance, leakage) in zip(runs, results):
        _, supply, temperature = CORNERS[corner]
        rows.append([base, flavour, corner, "%.2f" % supply, str(temperature), "%.3f" % (capacitance * 1e15),
                     "%.4f" % area, "%.2f" % (capacitance * 1e15 / area), "%.0f" % series_resistance,
                     "%.1f" % (leakage * 1e12)])

    print("AC analysis at %g Hz between VDD and VSS" % arguments.frequency)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)

    # total of a layout's decap cells, each corner
    if arguments.def_file:
        try:
            counts = decap_counts(arguments.def_file)
        except OSError as error:
            print("decap_capacitance FAIL: %s" % error)
            return 1
        if not counts:
            print("decap_capacitance FAIL: %s holds no decap cell" % arguments.def_file)
            return 1
        capacitance = {}
        for (base, flavour, corner, cell, _, _), (value, _, _) in zip(runs, results):
            capacitance[(cell, corner)] = value
        for corner in arguments.corners:
            missing = sorted(cell for cell in counts if (cell, corner) not in capacitance)
            if missing:
                print("decap_capacitance FAIL: no figure for %s at %s" % (", ".join(missing), corner))
                return 1
            total = sum(count * capacitance[(cell, corner)] for cell, count in counts.items())
            print("decap total at %s: %d cells, %.2f pF" % (corner, sum(counts.values()), total * 1e12))
    return 0


def decap_counts(path):
    """Instances of each decap master in a DEF's components."""
    counts = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(DECAP\S+)", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


if __name__ == "__main__":
    sys.exit(main())
