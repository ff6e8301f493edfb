#!/usr/bin/env python3
import argparse
import re
import sys

# deliberate test bug: the 10th flop of the fabric chain takes its clock from the clk port
CHAIN = 15
POSITION = 9


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with a core-clock flop on chain 15.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        flops = [line.split()[1] for line in handle if line.split() and line.split()[0] == str(CHAIN)]
    name = flops[POSITION].replace("\\[", "[").replace("\\]", "]")
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    pattern = re.compile(r"(\\%s \s*\([^;]*?\.CLK\()([^)]*)(\))" % re.escape(name))
    netlist, count = pattern.subn(r"\g<1>clk\g<3>", netlist, count=1)
    if count != 1:
        print("no CLK pin of flop %s in %s" % (name, arguments.netlist))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(netlist)
    print("CLK of %s joined to clk" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
