#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
FABRIC_CHAIN = 15
CHAIN_SPREAD = 0.10
SHIFT_PERIOD_NS = 10
PEEKS = 32
SIMULATION_TIMEOUT_S = 3600


class CannotRun(Exception):
    pass


def read_ports(netlist):
    """Ports of the netlist's top module as (direction, width, name)."""
    ports = []
    for line in netlist.splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", line)
        if match:
            high, low = match.group(2), match.group(3)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((match.group(1), width, match.group(4)))
    if not ports:
        raise CannotRun("no port declarations found in the netlist")
    return ports


def read_scan_flops(netlist):
    """Names of the scan flop instances in the netlist, as Verilog identifiers without escapes."""
    flops = set()
    for match in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M):
        flops.add(match.group(2).lstrip("\\"))
    return flops


def read_chains(path):
    """Flop names of each chain in order from scan_in to scan_out."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise CannotRun("%s line %d is not 'CHAIN FLOP': %s" % (path, number, line.strip()))
            name = words[1].replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
            chains.setdefault(int(words[0]), []).append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun("%s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return [chains[chain] for chain in range(CHAINS)]


def bits(values):
    """A Verilog literal whose bit i is values[i]."""
    return "%d'b%s" % (len(values), "".join(str(value) for value in reversed(values)))


def write_bench(path, ports, chains, cycles, peek_cycle):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    offsets = [sum(len(flops) for flops in chains[:chain]) for chain in range(CHAINS)]
    total = sum(len(flops) for flops in chains)

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    held = {"rst_n": 1, "hresetn": 1, "scan_en": 1, "test_mode": 1, "hready": 1}
    for direction, width, name in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append("  logic %s%s = %d'd%d;" % (vector, name, width, value))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    missing = {"clk", "hclk", "scan_en", "test_mode", "rst_n", "hresetn", "scan_in", "scan_out"} - {
        name for _, _, name in ports}
    if missing:
        raise CannotRun("the netlist lacks ports %s" % ", ".join(sorted(missing)))
    lines.append("")
    lines.append("  lovat_rwl dut (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
    lines.append("  );")
    lines.append("")

    # flop outputs in chain order
    lines.append("  wire [%d:0] state;" % (total - 1))
    for chain, flops in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append("  assign state[%d] = dut.\\%s .QN;" % (offsets[chain] + position, name))
    lines.append("")

    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  localparam int PEEK = %d;" % peek_cycle)
    lines.append("  localparam int PEEKS = %d;" % PEEKS)
    lines.append("  logic [CYCLES-1:0] stream [%d];" % CHAINS)
    lines.append("  int length [%d];" % CHAINS)
    lines.append("  int offset [%d];" % CHAINS)
    lines.append("  int shift_errors [%d];" % CHAINS)
    lines.append("  int state_errors [%d];" % CHAINS)
    lines.append("")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        lines.append("    stream[%d] = %s;" % (chain, bits(streams[chain])))
        lines.append("    length[%d] = %d;" % (chain, len(chains[chain])))
        lines.append("    offset[%d] = %d;" % (chain, offsets[chain]))
    lines.append("  end")
    lines.append("")
    lines.append(BENCH_BODY % {"fabric": FABRIC_CHAIN, "chains": CHAINS, "half": SHIFT_PERIOD_NS // 2})
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


BENCH_BODY = """\
  // Shifts every chain of one clock for CYCLES cycles with only that clock running, checking
  // scan_out on every cycle once the chain is full, and every flop's output in the PEEKS cycles
  // from PEEK on. After the edge of a cycle, flop k holds the bit driven k cycles before, inverted
  // once for each flop ahead of it, since each flop's SI takes the QN of the one before.
  task automatic shift(input bit fabric);
    for (int chain = 0; chain < %(chains)d; chain++) begin
      shift_errors[chain] = 0;
      state_errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < %(chains)d; chain++) scan_in[chain] = stream[chain][cycle];
      #%(half)d;
      if (fabric) hclk = 1; else clk = 1;
      #%(half)d;
      if (fabric) hclk = 0; else clk = 0;
      for (int chain = 0; chain < %(chains)d; chain++) begin
        logic expected;
        if ((chain == %(fabric)d) != fabric || cycle < length[chain] - 1) continue;
        expected = stream[chain][cycle - length[chain] + 1] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          shift_errors[chain]++;
          if (shift_errors[chain] <= 3)
            $display("SHIFT chain %%0d cycle %%0d scan_out %%b expected %%b", chain, cycle, scan_out[chain], expected);
        end
      end
      if (cycle >= PEEK && cycle < PEEK + PEEKS) begin
        for (int chain = 0; chain < %(chains)d; chain++) begin
          if ((chain == %(fabric)d) != fabric) continue;
          for (int position = 0; position < length[chain]; position++) begin
            logic expected;
            expected = !(stream[chain][cycle - position] ^ position[0]);
            if (state[offset[chain] + position] !== expected) begin
              state_errors[chain]++;
              if (state_errors[chain] <= 3)
                $display("STATE chain %%0d position %%0d cycle %%0d holds %%b expected %%b", chain, position,
                         cycle, state[offset[chain] + position], expected);
            end
          end
        end
      end
    end
    for (int chain = 0; chain < %(chains)d; chain++) begin
      if ((chain == %(fabric)d) != fabric) continue;
      $display("CHAIN %%0d clock %%s length %%0d shift_errors %%0d state_errors %%0d", chain,
               fabric ? "hclk" : "clk", length[chain], shift_errors[chain], state_errors[chain]);
    end
  endtask

  initial begin
    #1;
    shift(0);
    shift(1);
    $display("SCAN SHIFT END");
    $finish;
  end
"""


def judge(log, chains):
    """Faults from the simulation log, or CannotRun if it did not finish."""
    if "SCAN SHIFT END" not in log:
        tail = "\n".join(log.splitlines()[-5:])
        raise CannotRun("the simulation did not finish; its last lines:\n%s" % tail)
    faults = []
    details = []
    seen = {}
    for line in log.splitlines():
        match = re.match(r"CHAIN (\d+) clock (\w+) length (\d+) shift_errors (\d+) state_errors (\d+)$", line)
        if match:
            chain, clock, length, shift_errors, state_errors = (
                int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)))
            seen[chain] = clock
            if shift_errors:
                faults.append("chain %d: scan_out differs from a %d-flop chain on %s in %d cycles"
                              % (chain, length, clock, shift_errors))
            if state_errors:
                faults.append("chain %d: %d flop outputs differ from the listed order's in %d cycles"
                              % (chain, state_errors, PEEKS))
            continue
        match = re.match(r"STATE chain (\d+) position (\d+) cycle (\d+) holds (\S+) expected (\S+)$", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            details.append("chain %d: flop %d (%s) holds %s in cycle %s, expected %s"
                           % (chain, position, chains[chain][position], match.group(4), match.group(3),
                              match.group(5)))
    for chain in range(CHAINS):
        if chain not in seen:
            raise CannotRun("the simulation gave no result for chain %d" % chain)
    return faults, details


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list, one 'CHAIN FLOP' a line from scan_in on")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES --top TOP are added")
    arguments = parser.parse_args()

    try:
        netlist = Path(arguments.netlist).read_text()
        ports = read_ports(netlist)
        chains = read_chains(arguments.chains)
        flops = read_scan_flops(netlist)
        listed = [name for chain in chains for name in chain]
        faults = []
        if len(set(listed)) != len(listed):
            faults.append("%d flops stand on the list twice" % (len(listed) - len(set(listed))))
        if set(listed) - flops:
            faults.append("%d listed flops are not scan flops of the netlist, such as %s"
                          % (len(set(listed) - flops), sorted(set(listed) - flops)[0]))
        if flops - set(listed):
            faults.append("%d scan flops of the netlist are on no chain, such as %s"
                          % (len(flops - set(listed)), sorted(flops - set(listed))[0]))

        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        longest = max(len(chain) for chain in chains)
        cycles = 2 * longest + 16
        write_bench(work / "scan_shift_tb.sv", ports, chains, cycles, longest + 7)
        files = [str(Path(model).resolve()) for model in arguments.models]
        files += [str(Path(arguments.netlist).resolve()), str((work / "scan_shift_tb.sv").resolve())]
        (work / "files.f").write_text("\n".join(files) + "\n")

        command = shlex.split(arguments.simulator) + ["-f", str((work / "files.f").resolve()), "--top", "scan_shift_tb"]
        with open(work / "simulation.log", "w") as log_file:
            try:
                subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=work,
                               timeout=SIMULATION_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise CannotRun("the simulation ran past %d s" % SIMULATION_TIMEOUT_S)
        shift_faults, details = judge((work / "simulation.log").read_text(errors="replace"), chains)
        faults += shift_faults
    except (CannotRun, OSError) as error:
        print("scan_shift ERROR: %s" % error)
        return 2

    lengths = [len(chain) for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > CHAIN_SPREAD:
        faults.append("chain lengths %d to %d are %.1f%% apart, more than %.0f%%"
                      % (min(lengths), max(lengths), 100 * spread, 100 * CHAIN_SPREAD))
    print("chain lengths: %s" % " ".join("%d:%d" % (chain, length) for chain, length in enumerate(lengths)))
    for fault in faults:
        print("fault: %s" % fault)
    for detail in details:
        print("detail: %s" % detail)
    figure = "%d chains, %d flops, lengths %d to %d (%.1f%% apart)" % (
        CHAINS, sum(lengths), min(lengths), max(lengths), 100 * spread)
    if faults:
        print("scan_shift FAIL: %s; %s" % (faults[0], figure))
        return 1
    print("scan_shift PASS: %s, chain %d (%d flops) shifted by hclk alone and the others by clk alone"
          % (figure, FABRIC_CHAIN, lengths[FABRIC_CHAIN]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
