#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# floorplan and scan targets
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.10
FABRIC_CHAIN = 15
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

# gap between the stacked summary buffers
SUMMARY_STACK_GAP = 0.096

# free width that a macro's pin edge must face
CHANNEL = 10.0

# pin sides and their order from north to south
WEST = ("rc_", "host_", "mv_", "sum_")
EAST = ("pri_", "mir_", "cpl_", "crq_", "crt_")
SOUTH = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata",
         "hready", "hrdata", "hreadyout", "hresp", "irq", "clk", "rst_n", "hclk", "hresetn",
         "scan_", "test_mode")
WEST_ORDER = ("rc_", "host_", ("mv_", "sum_"))
EAST_ORDER = (("pri_", "cpl_", "mir_"), ("crq_", "crt_"))


class Fault(Exception):
    pass


def fail(message):
    raise Fault(message)


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        fail("the DEF has no %s section" % name)
    return match.group(1)


def read_config(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        fail("the flow's settings lack %s" % name)
    return settings[name]


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z]+(?: [A-Z]+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size or not kind:
                fail("LEF macro %s has no size or class" % match.group(1))
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1), "pins": pins}
    if not masters:
        fail("no LEF macros read")
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail("the DEF has no ROW statements")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, _, step, _ in rows]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        pin = {"layers": [shape[0] for shape in shapes], "special": "+ SPECIAL" in body, "x": None, "y": None}
        if place and shapes:
            x, y = int(place.group(1)), int(place.group(2))
            pin["box"] = [(x + int(shapes[0][1])) / scale, (y + int(shapes[0][2])) / scale,
                          (x + int(shapes[0][3])) / scale, (y + int(shapes[0][4])) / scale]
            pin["x"], pin["y"] = x / scale, y / scale
        pins[match.group(1)] = pin
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets

    supply_layers = defaultdict(set)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        supply_layers[match.group(1)].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))
    design["supply_layers"] = supply_layers

    blockages = defaultdict(list)
    for match in re.finditer(r"^\s*- PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.M | re.S):
        owner = re.search(r"\+ COMPONENT (\S+)", match.group(1))
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1))
        if box:
            blockages[owner.group(1) if owner else None].append(
                [int(value) / scale for value in box.groups()])
    design["blockages"] = blockages
    return design


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(design, masters, settings):
    faults = []
    near = 0.01

    # settings
    for name, target in (("LOVAT_SCAN_CHAINS", SCAN_CHAINS),):
        if float(setting(settings, name)) != target:
            faults.append(("settings", "setting %s is %s, the target %s" % (name, setting(settings, name), target)))
    layers = [int(setting(settings, name).lstrip("M")) for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")]
    if layers[0] < 1 or layers[1] != TOP_SIGNAL_LAYER:
        faults.append(("settings", "signal routing on M%d to M%d, not within M1 to M%d up to M%d"
                       % (layers[0], layers[1], TOP_SIGNAL_LAYER, TOP_SIGNAL_LAYER)))
    halo = float(setting(settings, "LOVAT_MACRO_HALO"))

    # outline, fixed in the settings
    die_setting = [float(value) for value in setting(settings, "DIE_AREA").split()]
    core = [float(value) for value in setting(settings, "CORE_AREA").split()]
    if len(die_setting) != 4 or len(core) != 4:
        fail("DIE_AREA and CORE_AREA need four figures each")
    die = design["die"]
    if any(abs(a - b) > near for a, b in zip(die, die_setting)):
        faults.append(("outline", "die %s differs from the settings' %s"
                       % (" ".join("%.3f" % v for v in die), " ".join("%.3f" % v for v in die_setting))))
    width, height = core[2] - core[0], core[3] - core[1]
    for x, y, length in design["rows"]:
        if x < core[0] - near or y < core[1] - near or x + length > core[2] + near or y > core[3] + near:
            faults.append(("outline", "row at %.3f %.3f lies outside the core" % (x, y)))
            break
    aspect = height / width
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        faults.append(("outline", "core %.3f x %.3f um has aspect ratio %.3f, not %.2f" % (width, height, aspect, ASPECT_RATIO)))

    # utilization, taps, fill and decap excluded
    cell_area = macro_area = 0.0
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail("no LEF for master %s" % component["master"])
        if component["status"] == "UNPLACED":
            faults.append(("outline", "instance %s is not placed" % name))
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
            macros[name] = component
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(("utilization", "utilization %.2f%%, outside %.0f%% +- %.0f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE)))

    # macros: orientation, bands, pin edges and keep-outs
    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    middle = (core[0] + core[2]) / 2
    # the stacked summary buffers stand two M4 pitches apart
    south_band = core[1] + 84.0 + SUMMARY_STACK_GAP + near
    expected = {"fakeram_256x128 u_index": 4, "fakeram_256x128 u_mover": 2,
                "fakeram_256x64 u_mover": 1, "fakeram_256x64 u_summary": 2}
    found = defaultdict(int)
    for name, component in macros.items():
        box = boxes[name]
        role = "%s %s" % (component["master"], name.split(".")[0])
        found[role] += 1
        if component["orient"] not in ("N", "FN"):
            faults.append(("macros", "macro %s has orientation %s, not N or FN" % (name, component["orient"])))
            continue
        if role == "fakeram_256x128 u_index" and abs(box[3] - core[3]) > near:
            faults.append(("macros", "index way %s is not flush with the north core edge" % name))
        if role == "fakeram_256x128 u_mover" and (box[1] > core[1] + near or box[0] < middle):
            faults.append(("macros", "staging macro %s is not in the south-east band" % name))
        if role in ("fakeram_256x64 u_mover", "fakeram_256x64 u_summary") and (box[3] > south_band or box[2] > middle):
            faults.append(("macros", "macro %s is not in the south-west band" % name))
        pin_x = box[0] if component["orient"] == "N" else box[2]
        step = -CHANNEL if component["orient"] == "N" else CHANNEL
        channel = [min(pin_x, pin_x + step), box[1], max(pin_x, pin_x + step), box[3]]
        if channel[0] < core[0] - near or channel[2] > core[2] + near:
            faults.append(("macros", "macro %s faces the die edge with its pins" % name))
        for other, other_box in boxes.items():
            if other != name and overlaps(channel, other_box):
                faults.append(("macros", "macro %s faces macro %s with its pins" % (name, other)))
        keepout = [max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo)]
        if not any(all(abs(a - b) <= near for a, b in zip(keepout, rect)) for rect in design["blockages"].get(name, [])):
            faults.append(("keepouts", "macro %s has no placement blockage of %.1f um round it" % (name, halo)))
    for role, count in expected.items():
        if found[role] != count:
            faults.append(("macros", "%d macros of %s, expected %d" % (found[role], role, count)))
    if len(macros) != sum(expected.values()):
        faults.append(("macros", "%d macros, expected %d" % (len(macros), sum(expected.values()))))
    keepouts = [[max(core[0], b[0] - halo), max(core[1], b[1] - halo), min(core[2], b[2] + halo), min(core[3], b[3] + halo)]
                for b in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    if intruders:
        faults.append(("keepouts", "%d cells stand in the keep-outs round the macros" % intruders))

    # pins: sides, bands and layers
    blocked = {"W": [], "E": [], "S": [], "N": []}
    for box in boxes.values():
        if abs(box[0] - core[0]) <= near:
            blocked["W"].append((box[1] - halo, box[3] + halo))
        if abs(box[2] - core[2]) <= near:
            blocked["E"].append((box[1] - halo, box[3] + halo))
        if abs(box[1] - core[1]) <= near:
            blocked["S"].append((box[0] - halo, box[2] + halo))
        if abs(box[3] - core[3]) <= near:
            blocked["N"].append((box[0] - halo, box[2] + halo))
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        signal_pins += 1
        if pin["x"] is None:
            faults.append(("pins", "pin %s is not placed" % name))
            continue
        for layer in pin["layers"]:
            if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                faults.append(("pins", "pin %s is on %s, above M%d" % (name, layer, TOP_SIGNAL_LAYER)))
        box = pin["box"]
        side = ("W" if abs(box[0] - die[0]) <= near else "E" if abs(box[2] - die[2]) <= near
                else "S" if abs(box[1] - die[1]) <= near else "N" if abs(box[3] - die[3]) <= near else "?")
        want = "W" if name.startswith(WEST) else "E" if name.startswith(EAST) else "S" if name.startswith(SOUTH) else "?"
        if want == "?":
            faults.append(("pins", "pin %s belongs to no interface" % name))
        elif side != want:
            faults.append(("pins", "pin %s is on side %s, not %s" % (name, side, want)))
        along = pin["y"] if side in "WE" else pin["x"]
        if any(low < along < high for low, high in blocked.get(side, [])):
            faults.append(("pins", "pin %s enters behind a macro" % name))
    if not signal_pins:
        fail("the DEF has no signal pins")
    prefixes = defaultdict(list)
    for name, pin in design["pins"].items():
        for prefix in WEST + EAST:
            if name.startswith(prefix) and pin["y"] is not None:
                prefixes[prefix].append(pin["y"])
    for order in (WEST_ORDER, EAST_ORDER):
        groups = [group if isinstance(group, tuple) else (group,) for group in order]
        for upper, lower in zip(groups, groups[1:]):
            upper_low = min(y for prefix in upper for y in prefixes[prefix])
            lower_high = max(y for prefix in lower for y in prefixes[prefix])
            if lower_high > upper_low:
                faults.append(("pins", "pins %s do not all lie below pins %s" % ("/".join(lower), "/".join(upper))))

    # supplies
    for net in ("VDD", "VSS"):
        if net not in design["supply_layers"]:
            faults.append(("supplies", "supply net %s has no wires" % net))
        elif not SUPPLY_LAYERS <= design["supply_layers"][net]:
            faults.append(("supplies", "supply net %s has no straps on %s" % (net, " and ".join(sorted(SUPPLY_LAYERS)))))
        pin = design["pins"].get(net)
        if pin is None or set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            faults.append(("supplies", "supply pin %s is not on %s alone" % (net, SUPPLY_PIN_LAYER)))

    # scan chains
    faults += check_chains(design, masters)
    return faults, {"utilization": utilization, "aspect": aspect, "width": width, "height": height,
                    "die_width": die[2] - die[0], "die_height": die[3] - die[1]}


def check_chains(design, masters):
    faults = []
    components = design["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            loads[net].append((owner, pin))

    def next_flop(net, seen):
        """The scan flop or scan output that a net feeds through buffers and inverters."""
        found = []
        for owner, pin in loads[net]:
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = components[owner]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append((owner, pin))
            elif re.match(r"(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                for output, direction in masters[master]["pins"].items():
                    if direction == "OUTPUT" and (owner, output) in pin_net and owner not in seen:
                        seen.add(owner)
                        found += next_flop(pin_net[(owner, output)], seen)
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    hclk_net = pin_net.get(("PIN", "hclk"))
    lengths = []
    chained = set()
    for chain in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            faults.append(("scan_chains", "scan_in[%d] drives nothing" % chain))
            lengths.append(0)
            continue
        net, length, fabric = start, 0, 0
        while True:
            targets = next_flop(net, set())
            if len(targets) != 1:
                faults.append(("scan_chains", "chain %d forks or breaks after %d flops" % (chain, length)))
                break
            owner, pin = targets[0]
            if owner == "PIN":
                if pin != "scan_out[%d]" % chain:
                    faults.append(("scan_chains", "chain %d ends at %s" % (chain, pin)))
                break
            if owner in chained:
                faults.append(("scan_chains", "chain %d meets flop %s twice" % (chain, owner)))
                break
            chained.add(owner)
            length += 1
            fabric += pin_net.get((owner, "CLK")) == hclk_net
            net = pin_net.get((owner, "QN"))
        lengths.append(length)
        if chain == FABRIC_CHAIN and fabric != length:
            faults.append(("scan_chains", "chain %d holds %d flops that are not on hclk" % (chain, length - fabric)))
        if chain != FABRIC_CHAIN and fabric:
            faults.append(("scan_chains", "chain %d holds %d flops on hclk" % (chain, fabric)))
    if hclk_net is None:
        faults.append(("scan_chains", "no hclk pin or net"))
    if set(flops) - chained:
        faults.append(("scan_chains", "%d scan flops are on no chain" % len(set(flops) - chained)))
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    for name in plain:
        if not re.search(r"\.(first_stage|second_stage|q)(\\\[\d+\\\])?\$", name):
            faults.append(("scan_chains", "flop %s is neither scanned nor a synchronizer stage" % name))
    if lengths and min(lengths) < (1 - CHAIN_SPREAD) * max(lengths):
        faults.append(("scan_chains", "chain lengths %d to %d differ by more than %.0f%%"
                       % (min(lengths), max(lengths), 100 * CHAIN_SPREAD)))
    print("scan chains: %s" % " ".join(str(length) for length in lengths))
    return faults


def read_pending(path):
    """Keys of the project's own pending rows that name this check."""
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("floorplan_") and ":" not in words[0]:
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed lovat_rwl and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, a later file over an earlier")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    try:
        settings = read_config(arguments.config)
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        faults, figures = check(design, masters, settings)
        pending = read_pending(arguments.pending)
    except (Fault, OSError, KeyError, ValueError) as error:
        print("floorplan check could not run: %s" % error)
        return 2
    print("die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, aspect %.3f, utilization %.2f%%"
          % (figures["die_width"], figures["die_height"], figures["die_width"] * figures["die_height"],
             figures["width"], figures["height"], figures["aspect"], figures["utilization"]))

    # A miss whose key stands in the pending list is printed but does not fail the check, and a
    # pending row that covers no miss does.
    failed = 0
    for key, fault in faults:
        listed = "floorplan_" + key in pending
        print("%s floorplan_%s: %s" % ("PENDING" if listed else "FAULT", key, fault))
        failed += not listed
    for key in sorted(pending - {"floorplan_" + key for key, _ in faults}):
        print("FAULT pending row %s covers no miss" % key)
        failed += 1
    if failed:
        print("floorplan check: %d faults" % failed)
    elif faults:
        print("floorplan check: %d pending misses and no other fault" % len(faults))
    else:
        print("floorplan check: clean")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
