#!/usr/bin/env python3
import argparse
import sys

# deliberate test bug: the list gives flops 200 and 201 of chain 7 in the wrong order
CHAIN = "7"
POSITION = 200


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a chain list with two flops of chain 7 swapped.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        lines = handle.readlines()
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == [CHAIN]]
    first, second = rows[POSITION], rows[POSITION + 1]
    lines[first], lines[second] = lines[second], lines[first]
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print("flops %d and %d of chain %s swapped" % (POSITION, POSITION + 1, CHAIN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
