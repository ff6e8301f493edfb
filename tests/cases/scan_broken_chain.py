#!/usr/bin/env python3
import argparse
import re
import sys

# deliberate test bug: SI of the 100th flop of chain 3 is tied low, so the chain breaks there
CHAIN = 3
POSITION = 99


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with chain 3 cut at its 100th flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        flops = [line.split()[1] for line in handle if line.split() and line.split()[0] == str(CHAIN)]
    name = flops[POSITION].replace("\\[", "[").replace("\\]", "]")
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    pattern = re.compile(r"(\\%s \s*\([^;]*?\.SI\()([^)]*)(\))" % re.escape(name))
    netlist, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist, count=1)
    if count != 1:
        print("no SI pin of flop %s in %s" % (name, arguments.netlist))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(netlist)
    print("SI of %s tied low" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
