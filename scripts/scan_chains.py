#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist: trace them, or spoil a copy."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        port = PORT.match(statement)
        if port:
            direction, _, msb, lsb, name = port.groups()
            if msb is None:
                self.ports[name] = direction
                if direction == "input":
                    self.driver[name] = ("port", name)
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
                    if direction == "input":
                        self.driver[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.driver[assign.group(1)] = ("alias", assign.group(2))
            return
        instance = STATEMENT.match(statement)
        if not instance or instance.group(1) == "wire":
            return
        cell, name, connections = instance.groups()
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                self.driver[net] = ("cell", name, pin)

    def is_scan_flop(self, name):
        return "SI" in self.pins[name] and "QN" in self.pins[name]

    def clock_port(self, name):
        """The port whose clock reaches a flop, through gates and buffers."""
        net = self.pins[name].get("CLK")
        for _ in range(64):
            source = self.resolve(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            cell, pin = self.cells[source[1]], source[2]
            if cell.startswith("ICG") and pin == "GCLK":
                net = self.pins[source[1]].get("CLK")
            elif re.match(r"(BUF|INV|CKINVDC)", cell):
                net = self.pins[source[1]].get("A")
            else:
                return None
        return None

    def resolve(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] != "alias":
                return source
            net = source[1]
        return None


def trace_chain(netlist, index, scan_in, scan_out):
    """Walk back from scan_out[index] to scan_in[index]."""
    flops = []
    inverters = 0
    net = f"{scan_out}[{index}]"
    seen = set()
    for _ in range(1000000):
        source = netlist.resolve(net)
        if source is None:
            return flops, inverters, f"net {net} has no driver"
        if source[0] == "port":
            if source[1] == f"{scan_in}[{index}]":
                flops.reverse()
                return flops, inverters, None
            return flops, inverters, f"reaches port {source[1]}"
        name, pin = source[1], source[2]
        cell = netlist.cells[name]
        if netlist.is_scan_flop(name) and pin == "QN":
            if name in seen:
                return flops, inverters, f"loops at {name}"
            seen.add(name)
            flops.append(name)
            net = netlist.pins[name]["SI"]
        elif cell.startswith(("BUF", "HB")) and pin == "Y":
            net = netlist.pins[name]["A"]
        elif cell.startswith(("INV", "CKINVDC")) and pin == "Y":
            inverters += 1
            net = netlist.pins[name]["A"]
        else:
            return flops, inverters, f"net {net} is driven by {cell} {name}"
    return flops, inverters, "too long"


def parse_domains(text):
    """'clk 0-14 ring_clk 15-15' -> {chain: clock}"""
    words = text.split()
    domains = {}
    for clock, span in zip(words[0::2], words[1::2]):
        first, last = (int(value) for value in span.split("-"))
        for chain in range(first, last + 1):
            domains[chain] = clock
    return domains


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    domains = parse_domains(arguments.domains)
    chain_count = len(domains)
    errors = []

    # flops by clock
    population = {}
    flop_clock = {}
    for name in netlist.cells:
        if not netlist.is_scan_flop(name):
            continue
        clock = netlist.clock_port(name)
        flop_clock[name] = clock
        population[clock] = population.get(clock, 0) + 1
    for clock, count in sorted(population.items(), key=lambda item: str(item[0])):
        print(f"scan flops on {clock}: {count}")
    for clock in population:
        if clock not in domains.values():
            errors.append(f"{population[clock]} scan flops on {clock}, which has no chain")

    # each chain from its output back to its input
    lengths, inverts, placed = [], [], {}
    for chain in range(chain_count):
        flops, inverters, problem = trace_chain(netlist, chain, arguments.scan_in, arguments.scan_out)
        for name in flops:
            if name in placed:
                errors.append(f"chain {chain}: {name} is also on chain {placed[name]}")
            placed[name] = chain
            if not problem and flop_clock[name] != domains[chain]:
                errors.append(f"chain {chain}: {name} is clocked from {flop_clock[name]}")
        if problem:
            errors.append(f"chain {chain}: {problem} after {len(flops)} flops")
            lengths.append(0)
            inverts.append(0)
            continue
        lengths.append(len(flops))
        inverts.append((len(flops) + inverters) % 2)
        print(f"chain {chain} on {domains[chain]}: {len(flops)} flops, {inverters} inverters, "
              f"{'inverting' if inverts[-1] else 'not inverting'}")
    missing = [name for name in flop_clock if name not in placed]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")

    # Expected lengths come from the flop counts alone: the chains of one clock
    # are balanced within one flop.
    shortest, longest = [], []
    for chain in range(chain_count):
        clock = domains[chain]
        share = sum(1 for value in domains.values() if value == clock)
        count = population.get(clock, 0)
        shortest.append(count // share)
        longest.append(-(-count // share))

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    clocks = sorted(set(domains.values()), key=lambda clock: min(c for c in domains if domains[c] == clock))
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        header.write(f"localparam int CHAIN_CLOCK [{chain_count}] = "
                     f"{array(clocks.index(domains[chain]) for chain in range(chain_count))};\n")
        header.write(f"localparam int CLOCK_FLOPS [{len(clocks)}] = "
                     f"{array(population.get(clock, 0) for clock in clocks)};\n")
        header.write(f"localparam int SHORTEST [{chain_count}] = {array(shortest)};\n")
        header.write(f"localparam int LONGEST [{chain_count}] = {array(longest)};\n")
        header.write(f"localparam int TRACED_LENGTH [{chain_count}] = {array(lengths)};\n")
        header.write(f"localparam bit TRACED_INVERTS [{chain_count}] = {array(inverts)};\n")

    for error in errors:
        print(f"FAIL {error}")
    print(f"scan chains: {len(errors)} structural errors")
    return 1 if errors else 0


def command_swap(arguments):
    """Exchange the scan inputs of two flops, given as chain:position."""
    netlist = Netlist(arguments.netlist)
    targets = []
    for spec in (arguments.first, arguments.second):
        chain, position = (int(value) for value in spec.split(":"))
        flops, _, problem = trace_chain(netlist, chain, arguments.scan_in, arguments.scan_out)
        if problem or position >= len(flops):
            sys.exit(f"cannot find flop {position} of chain {chain}: {problem or 'chain too short'}")
        targets.append(flops[position])
    nets = [netlist.pins[name]["SI"] for name in targets]

    with open(arguments.netlist) as handle:
        text = handle.read()
    for name, old, new in ((targets[0], nets[0], nets[1]), (targets[1], nets[1], nets[0])):
        start = text.index(name + " ")
        end = text.index(";", start)
        statement = re.sub(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", f".SI({new})", text[start:end])
        text = text[:start] + statement + text[end:]
        print(f"{name}: SI {old} -> {new}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace the chains and write the testbench's expectations")
    trace.add_argument("netlist")
    trace.add_argument("header")
    trace.add_argument("--domains", required=True, help="as SCAN_DOMAINS: CLOCK FIRST-LAST ...")
    trace.set_defaults(run=command_trace)
    swap = commands.add_parser("swap", help="write a copy with two scan inputs exchanged")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("first", help="CHAIN:POSITION")
    swap.add_argument("second", help="CHAIN:POSITION")
    swap.set_defaults(run=command_swap)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
