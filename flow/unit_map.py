#!/usr/bin/env python3
"""Assigns each standard cell of a lovat_rwl DEF to the unit whose logic it belongs to."""
import argparse
import collections
import re
import sys

UNITS = ("u_index", "u_tracker", "u_read_check", "u_append", "u_mover", "u_summary", "u_regs")

# Registers and macros keep their unit's path in their names, while gates that synthesis made
# and buffers that layout added do not. Those take the unit of the named cells that they share
# nets with. Nets of many pins (clocks, resets, enables) say little about where a gate belongs.
MAX_NET_PINS = 64
ROUNDS = 40


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
        if name == "u_cg_" + unit[2:]:
            return unit
    return None


def read_def(path):
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    components[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match or re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)", text):
                    continue
                body = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE)\b", text)[0]
                pins = [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if inst != "PIN"]
                nets.append(pins)
    if not components:
        raise ValueError("%s has no COMPONENTS" % path)
    return components, nets


def assign(components, nets):
    units = {}
    for name, master in components.items():
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        units[name] = unit_of_name(name)
    neighbours = collections.defaultdict(list)
    for pins in nets:
        if len(pins) < 2 or len(pins) > MAX_NET_PINS:
            continue
        weight = 1.0 / (len(pins) - 1)
        for inst in pins:
            neighbours[inst].append((pins, weight))
    for _ in range(ROUNDS):
        changes = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            score = collections.Counter()
            for pins, weight in neighbours.get(name, ()):
                for other in pins:
                    other_unit = units.get(other)
                    if other != name and other_unit is not None:
                        score[other_unit] += weight
            if score:
                changes[name] = score.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)
    return {name: unit or "other" for name, unit in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        components, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print("unit map could not run: %s" % error)
        return 2
    units = assign(components, nets)
    with open(arguments.out, "w") as handle:
        for name in sorted(units):
            handle.write("%s %s\n" % (name, units[name]))
    counts = collections.Counter(units.values())
    named = sum(1 for name in units if unit_of_name(name))
    print("unit map: %d cells, %d named by their path, %d by their nets, %d of no unit"
          % (len(units), named, len(units) - named - counts["other"], counts["other"]))
    for unit in UNITS + ("other",):
        print("  %-13s %6d" % (unit, counts[unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
