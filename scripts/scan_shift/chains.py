#!/usr/bin/env python3
"""Trace the scan chains of a dsrx netlist, and judge a shift simulation against them."""

import argparse
import json
import re
import sys

CHAINS = 17
REF_CHAIN = 16
MAX_LENGTH = 600
CHECKED_BITS = 64

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
# Buffers, inverters and the delay cells that hold repair puts on scan paths.
REPEATER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def shift_pattern(step):
    """0011 repeated, with step 9 inverted as a marker."""
    return int(step % 4 >= 2) ^ int(step == 9)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = text.find("module dsrx ")
        if start < 0:
            sys.exit("scan-shift: FAIL, no module dsrx in %s" % path)
        body = text[start:text.find("endmodule", start)]

        # nets joined by assign statements
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[net_name(left)] = net_name(right)

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {pin: self.find(net_name(net)) for pin, net in PIN.findall(connections) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for left, right in self.alias.items():
            self.ports.setdefault(self.find(right), []).append(left)

    def find(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def plain_flops(self):
        return [name for name, cell in self.cells.items() if PLAIN_FLOP.match(cell)]

    def next_stops(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers, inverters and delay cells."""
        stops = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inverted))
            if net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if pin == "SCD":
                    stops.append(("flop", name, inverted))
                elif pin == "A" and REPEATER.match(cell):
                    output = "Y" if "_inv_" in cell else "X"
                    if output in self.pins[name]:
                        pending.append((self.pins[name][output], inverted ^ (output == "Y")))
        return stops

    def clock_root(self, flop):
        net = self.pins[flop].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in ("clk_core", "clk_ref"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return net
            name, _pin = driver
            pins = self.pins[name]
            net = pins.get("CLK", pins.get("A"))
        return None

    def trace(self, index):
        port_in = "scan_in[%d]" % index
        port_out = "scan_out[%d]" % index
        flops = []
        inverted = False
        net = port_in
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else port_in
                kind = "ends" if not stops else "forks into %d" % len(stops)
                return flops, inverted, "chain %d %s after %s" % (index, kind, where)
            kind, name, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                if name != port_out:
                    return flops, inverted, "chain %d reaches %s" % (index, name)
                return flops, inverted, None
            if name in flops or len(flops) > 4 * MAX_LENGTH:
                return flops, inverted, "chain %d loops at %s" % (index, name)
            flops.append(name)
            net = self.pins[name].get("Q")
            if net is None:
                return flops, inverted, "chain %d: %s has no Q net" % (index, name)


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    all_flops = netlist.scan_flops()
    chains = []
    errors = []
    chained = set()
    for index in range(CHAINS):
        flops, inverted, error = netlist.trace(index)
        roots = sorted({str(netlist.clock_root(flop)) for flop in flops})
        expected_root = "clk_ref" if index == REF_CHAIN else "clk_core"
        if error:
            errors.append(error)
        elif len(flops) == 0:
            errors.append("chain %d holds no flop" % index)
        elif len(flops) > MAX_LENGTH:
            errors.append("chain %d holds %d flops, more than %d" % (index, len(flops), MAX_LENGTH))
        if flops and roots != [expected_root]:
            errors.append("chain %d is clocked from %s, not %s" % (index, ", ".join(roots), expected_root))
        if inverted:
            errors.append("chain %d inverts its data" % index)
        chained.update(flops)
        chains.append({"index": index, "length": len(flops), "complete": error is None, "clock": roots})
    if not chained:
        sys.exit("scan-shift: FAIL, the chains are not stitched (no flop is reached from any scan_in)")
    missing = len(all_flops) - len(chained)
    if missing:
        errors.append("%d of %d scan flops are in no chain" % (missing, len(all_flops)))
    plain = netlist.plain_flops()
    if plain:
        errors.append("%d flops are not scan flops, for example %s" % (len(plain), plain[0]))
    result = {"scan_flops": len(all_flops), "chains": chains, "errors": errors}
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print("scan-shift: %d scan flops, %d in traced chains" % (len(all_flops), len(chained)))
    longest = max([chain["length"] for chain in chains] + [MAX_LENGTH])
    with open(arguments.cycles, "w") as handle:
        handle.write("%d\n" % (longest + CHECKED_BITS + 8))


def judge(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    samples = []
    with open(arguments.samples) as handle:
        for line in handle:
            line = line.strip()
            if not re.fullmatch(r"[01]{%d}" % CHAINS, line):
                sys.exit("scan-shift: FAIL, unreadable sample line '%s'" % line)
            samples.append([int(bit) for bit in reversed(line)])
    errors = list(traced["errors"])

    def matches(index, latency):
        window = range(CHECKED_BITS)
        if latency + CHECKED_BITS > len(samples):
            return False
        return all(samples[latency + step][index] == shift_pattern(step) for step in window)

    print("chain  clock     traced  shifted")
    for chain in traced["chains"]:
        index = chain["index"]
        latencies = [latency for latency in range(1, len(samples)) if matches(index, latency)]
        shifted = ",".join(str(latency) for latency in latencies) or "none"
        print("%5d  %-8s  %6d  %7s" % (index, ",".join(chain["clock"]) or "-", chain["length"], shifted))
        if not latencies:
            errors.append("chain %d: pattern never seen at scan_out, traced length %d" % (index, chain["length"]))
        elif latencies != [chain["length"]]:
            errors.append("chain %d: pattern seen after %s cycles, traced length %d" % (index, shifted, chain["length"]))
    for error in errors:
        print("scan-shift: " + error)
    if errors:
        print("scan-shift: FAIL, %d problems" % len(errors))
        sys.exit(1)
    print("scan-shift: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    trace_step = steps.add_parser("trace", help="trace the chains of a netlist")
    trace_step.add_argument("netlist")
    trace_step.add_argument("out", help="traced chains (JSON)")
    trace_step.add_argument("cycles", help="shift cycles that the simulation needs")
    judge_step = steps.add_parser("judge", help="compare the shifted samples with the traced chains")
    judge_step.add_argument("chains")
    judge_step.add_argument("samples")
    arguments = parser.parse_args()
    if arguments.step == "trace":
        trace(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
