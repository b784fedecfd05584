#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one fault that the scan or X checks must catch."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    statement = re.compile(r"(^\s*\S+\s+" + re.escape(instance) + r"\s*\()(.*?)(\)\s*;)", re.S | re.M)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"bad netlist: {len(matches)} statements for {instance}")
    match = matches[0]
    written = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    connections, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: written,
                                 match.group(2))
    if count != 1:
        raise SystemExit(f"bad netlist: {instance} has {count} {pin} pins")
    print(f"{instance}: {pin} now on {net}")
    return text[:match.start(2)] + connections + text[match.end(2):]


def chain_order(netlist, chains):
    """Flops of every chain in shift order."""
    orders = []
    for k in range(chains):
        flops = []
        net = f"scan_in[{k}]"
        while True:
            stops = netlist.next_stops(net)
            if len(stops) != 1 or stops[0][0] != "flop":
                break
            flops.append(stops[0][1])
            net = netlist.pins[stops[0][1]]["QN"]
        orders.append(flops)
    return orders


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kind", required=True, choices=["scan_cut", "scan_enable", "scan_swap", "hold_x"])
    parser.add_argument("--top", default="isq")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(args.netlist, args.top)
    except scan_chains.Unreadable as error:
        raise SystemExit(f"bad netlist: {error}")
    with open(args.netlist) as handle:
        text = handle.read()

    # scan_cut: chain 2 cut at its middle flop
    # scan_enable: the middle flop of chain 4 captures D while shifting
    # scan_swap: the middle flops of chains 0 and 7 change places, so each chain holds a flop of the other clock
    # hold_x: the iss_valid register of queue 0 loads its own output and never leaves X
    orders = chain_order(netlist, args.chains)
    if args.kind == "scan_cut":
        flop = orders[2][len(orders[2]) // 2]
        text = reconnect(text, flop, "SI", "1'b0")
    elif args.kind == "scan_enable":
        flop = orders[4][len(orders[4]) // 2]
        text = reconnect(text, flop, "SE", "1'b0")
    elif args.kind == "scan_swap":
        core = orders[0]
        ring = orders[args.chains - 1]
        a, b = len(core) // 2, len(ring) // 2
        if a + 1 >= len(core) or b + 1 >= len(ring):
            raise SystemExit("bad netlist: chains too short to swap a flop")
        pairs = [(core[a], ring[b]), (core[a + 1], ring[b + 1])]
        for first, second in pairs:
            first_net = netlist.pins[first]["SI"]
            second_net = netlist.pins[second]["SI"]
            text = reconnect(text, first, "SI", second_net)
            text = reconnect(text, second, "SI", first_net)
    else:
        names = [name for name in netlist.cells
                 if re.search(r"u_queue0\.iss_valid\b", name) and netlist.is_scan_flop(name)]
        if len(names) != 1:
            raise SystemExit(f"bad netlist: {len(names)} iss_valid registers in queue 0")
        text = reconnect(text, names[0], "D", netlist.pins[names[0]]["QN"])

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
