import argparse
import collections
import re
import sys

CLASSES = [
    "root-level clock gate enables",
    "replica ready into the output slices",
    "other core-clock port paths",
    "fabric-clock port paths",
    "SRAM output paths",
    "CRC-32C terms and checks",
    "tracker search",
    "tracker completions and other tracker logic",
    "index ways and read check",
    "crossings between clk and hclk",
    "other logic",
    "hold",
]
CRC_NAMES = re.compile(r"fifo_term|slice_term|data_term|crc")
ROOT_ENABLE = re.compile(r"^u_cg_\w+\.u_gate(_\d+)?/ENA$")
FIELDS = 8


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="endpoint listing of flow/endpoint_slack.tcl")
    parser.add_argument("--title", required=True)
    parser.add_argument("--extraction", required=True, help="the SPEF that the listing was timed on")
    parser.add_argument("--setup-below", type=float, required=True, help="the listing's setup threshold, ps")
    parser.add_argument("--hold-below", type=float, required=True, help="the listing's hold threshold, ps")
    return parser.parse_args()


def is_port(name):
    return "/" not in name


def path_class(check, start, end, start_clock, end_clock, from_sram):
    if check == "hold":
        return "hold"
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossings between clk and hclk"
    if ROOT_ENABLE.match(end):
        return "root-level clock gate enables"
    if start in ("pri_tready", "mir_tready"):
        return "replica ready into the output slices"
    if is_port(start) or is_port(end):
        return "fabric-clock port paths" if "hclk" in (start_clock, end_clock) else "other core-clock port paths"
    if from_sram:
        return "SRAM output paths"
    if CRC_NAMES.search(start) or CRC_NAMES.search(end):
        return "CRC-32C terms and checks"
    if end.startswith("u_tracker.") and re.search(r"search_key|key_match|match_vector", start + end):
        return "tracker search"
    if end.startswith("u_tracker."):
        return "tracker completions and other tracker logic"
    if end.startswith(("u_index.", "u_read_check.")):
        return "index ways and read check"
    return "other logic"


def main():
    arguments = parse_arguments()
    rows = collections.defaultdict(list)
    examples = {}
    with open(arguments.listing, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS:
                sys.exit(f"{arguments.listing}:{number}: {len(fields)} fields, not {FIELDS}")
            check, slack, start, end, start_clock, end_clock, from_sram, _ = fields
            if check not in ("setup", "hold") or from_sram not in ("0", "1"):
                sys.exit(f"{arguments.listing}:{number}: not an endpoint line")
            name = path_class(check, start, end, start_clock, end_clock, from_sram == "1")
            rows[name].append(float(slack))
            if name not in examples or float(slack) < examples[name][2]:
                examples[name] = (start, end, float(slack))
    print(arguments.title)
    print()
    print(f"Timed on the extraction {arguments.extraction}.")
    print()
    widths = (44, 7, 7, 10, 11)
    rule = " ".join("=" * width for width in widths) + " " + "=" * 40
    print(rule)
    print(f"{'class':<44} {'listed':>7} {'failing':>7} {'worst, ps':>10} {'TNS, ps':>11} worst path")
    print(rule)
    for name in CLASSES:
        slacks = rows.get(name, [])
        failing = [slack for slack in slacks if slack < 0]
        if not slacks:
            above = arguments.hold_below if name == "hold" else arguments.setup_below
            print(f"{name:<44} {0:>7} {0:>7} {'> %+.0f' % above:>10} {0:>11.1f}")
            continue
        start, end, _ = examples[name]
        print(f"{name:<44} {len(slacks):>7} {len(failing):>7} {min(slacks):>+10.1f} {sum(failing):>11.1f} {start} to {end}")
    print(rule)
    failing = sum(1 for slacks in rows.values() for slack in slacks if slack < 0)
    listed = sum(len(slacks) for slacks in rows.values())
    print(f"{listed} endpoints listed below {arguments.setup_below:+.0f} ps of setup or "
          f"{arguments.hold_below:+.0f} ps of hold, {failing} failing, in all")


if __name__ == "__main__":
    main()
