import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF abstract of the release whose place the grade takes")
    parser.add_argument("candidate", help="LEF abstract of the grade")
    parser.add_argument("--macro", required=True)
    return parser.parse_args()


# Returns the macro's class, origin, size and foreign line, and each pin's body with white space
# folded, from a LEF abstract.
def read_abstract(path, macro):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    found = re.search(r"^MACRO %s\n(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not found:
        sys.exit(f"lef compare FAIL: no macro {macro} in {path}")
    body = found.group(1)
    outline = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        line = re.search(r"^\s*%s\b(.*?);" % key, body, re.M)
        outline[key] = " ".join(line.group(1).split()) if line else None
    if outline["SIZE"] is None:
        sys.exit(f"lef compare FAIL: macro {macro} in {path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = " ".join(pin.group(2).split())
    if not pins:
        sys.exit(f"lef compare FAIL: macro {macro} in {path} has no pin")
    return outline, pins


def main():
    arguments = parse_arguments()
    reference_outline, reference_pins = read_abstract(arguments.reference, arguments.macro)
    outline, pins = read_abstract(arguments.candidate, arguments.macro)
    faults = []
    for key, value in reference_outline.items():
        if outline[key] != value:
            faults.append(f"{key} is {outline[key]}, not {value}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != reference_pins[name]:
            faults.append(f"pin {name} differs: {pins[name]}")
    for fault in faults[:20]:
        print(f"lef compare FAIL: {fault}")
    if faults:
        print(f"lef compare FAIL: {len(faults)} differences from {arguments.reference}")
        return 1
    print(f"lef compare PASS: outline {outline['SIZE']} and {len(pins)} pins, shapes and layers as in "
          f"{arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
