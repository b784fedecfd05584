#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from scan_in[k] through SI and QN to scan_out[k].

Exit status 0 when every chain ends on its own scan_out and every scan flop is
on one chain, 1 when a chain is broken, 2 when the netlist cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")


class Unreadable(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no module {top}")
        body = match.group(1)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"{path}: module {top} has no port list")

        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        alias = {}

        for statement in body[header_end + 1:].split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                alias[assign.group(1)] = assign.group(2)
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise Unreadable(f"{path}: unreadable statement {statement.strip()[:60]!r}")
            cell, name, connections = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = net
            if not pins and connections.strip():
                raise Unreadable(f"{path}: instance {name} has unreadable connections")
            self.cells[name] = cell
            self.pins[name] = pins

        # an assigned net is read as the net that drives it
        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net
        self.aliases = {net: resolve(net) for net in alias}
        self.scan_outputs = {}
        for port in self.outputs:
            bit = PORT_BIT.match(port)
            if bit and bit.group(1) == "scan_out":
                self.scan_outputs[resolve(port)] = int(bit.group(2))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if self.is_output_pin(name, pin):
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def declare(self, match):
        kind, _, high, low, names = match.groups()
        if kind == "wire":
            return
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def is_output_pin(self, name, pin):
        cell = self.cells[name]
        if self.is_scan_flop(name):
            return pin == "QN"
        if BUFFER.match(cell) or INVERTER.match(cell):
            return pin == "Y"
        if CLOCK_GATE.match(cell):
            return pin == "GCLK"
        return pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK") or pin.endswith("_out")

    def is_scan_flop(self, name):
        pins = self.pins[name]
        return all(pin in pins for pin in ("SI", "SE", "QN", "CLK"))

    def port_net(self, port):
        return self.aliases.get(port, port)

    def next_stops(self, net):
        """Scan flops and scan outputs that a net reaches through buffers and inverters, with the inversions."""
        stops = []
        visited = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.scan_outputs:
                stops.append(("out", self.scan_outputs[current], inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if pin == "SI" and self.is_scan_flop(name):
                    stops.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pins[name].get("Y")
                    if output:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return stops

    def clock_source(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net in self.inputs:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "none"
            driver, _ = drivers[0]
            cell = self.cells[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[driver].get("A")
            elif CLOCK_GATE.match(cell):
                net = self.pins[driver].get("CLK")
            else:
                return "none"
        return "none"


def trace(netlist, chains):
    results = []
    problems = []
    on_chain = {}
    for k in range(chains):
        start = netlist.port_net(f"scan_in[{k}]")
        if f"scan_in[{k}]" not in netlist.inputs:
            problems.append(f"chain {k}: the netlist has no input scan_in[{k}]")
            results.append(None)
            continue
        flops = []
        inversions = 0
        net = start
        end = None
        while True:
            stops = netlist.next_stops(net)
            where = flops[-1] if flops else f"scan_in[{k}]"
            if not stops:
                problems.append(f"chain {k}: cut after {where} (flop {len(flops)}), reaches no SI and no scan_out")
                break
            if len(stops) > 1:
                shown = ", ".join(str(stop[1]) for stop in stops[:3])
                problems.append(f"chain {k}: {where} reaches {len(stops)} scan inputs or outputs ({shown})")
                break
            kind, target, hops = stops[0]
            inversions += hops
            if kind == "out":
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {k}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = k
            flops.append(target)
            net = netlist.pins[target]["QN"]
        if end is not None and end != k:
            problems.append(f"chain {k}: ends on scan_out[{end}]")
        if end != k:
            results.append(None)
            continue
        clocks = defaultdict(int)
        for flop in flops:
            clocks[netlist.clock_source(flop)] += 1
        results.append({
            "length": len(flops),
            "inverters": inversions,
            "invert": (len(flops) + inversions) % 2,
            "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-",
            "clocks": dict(clocks),
        })
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return results, problems, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="isq")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the lengths and parities, as plusargs")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except Unreadable as error:
        print(f"scan chains: {error}")
        return 2
    results, problems, scan_flops = trace(netlist, args.chains)

    print(f"netlist {args.netlist}: {len(netlist.cells)} instances, {scan_flops} scan flops")
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6}  clocks of its flops")
    for k, result in enumerate(results):
        if result is None:
            print(f"{k:>5} {'broken':>6}")
            continue
        clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(result["clocks"].items()))
        parity = "invert" if result["invert"] else "same"
        print(f"{k:>5} {result['length']:>6} {result['inverters']:>9} {parity:>6}  {clocks}")
    others = defaultdict(int)
    for name, cell in netlist.cells.items():
        if not netlist.is_scan_flop(name) and re.match(r"^(DFF|DHL|DLL|ASYNC)", cell):
            others[cell] += 1
    for cell, count in sorted(others.items()):
        print(f"not on a chain: {count} {cell}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={args.chains}\n")
            for k, result in enumerate(results):
                handle.write(f"+chain_length_{k}={result['length']} +chain_invert_{k}={result['invert']}\n")
    print(f"PASS {args.chains} chains, {sum(r['length'] for r in results)} scan flops on them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
