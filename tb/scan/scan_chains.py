#!/usr/bin/env python3
"""Scan chains of a gate-level netlist."""

import argparse
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    instances = {}
    loads = {}
    for match in re.finditer(r"[^;]*;", text):
        statement = match.group(0)
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.groups()
            loads.setdefault(source, []).append(("assign", target))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = instance.groups()
        pins = dict(PIN.findall(body))
        instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return text, instances, loads


def trace(instances, loads, chain):
    """Follow scan_in[chain] through buffers, SCD and Q to scan_out[chain]."""
    order = []
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    while True:
        scan_inputs = []
        reached_end = False
        pending = [net]
        while pending:
            current = pending.pop()
            if current == end:
                reached_end = True
            for name, pin in loads.get(current, []):
                if name == "assign":
                    pending.append(pin)
                    continue
                cell = instances[name]["cell"]
                if BUFFER.match(cell) and pin == "A":
                    pending.append(instances[name]["pins"].get("X", ""))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    scan_inputs.append(name)
        if reached_end and not scan_inputs:
            return order
        if len(scan_inputs) != 1 or reached_end:
            where = f"after {order[-1]}" if order else f"at scan_in[{chain}]"
            fail(f"chain {chain}: {where} the chain reaches {len(scan_inputs)} scan inputs"
                 f"{' and the scan output' if reached_end else ''}")
        name = scan_inputs[0]
        if name in order:
            fail(f"chain {chain}: {name} is reached twice")
        order.append(name)
        net = instances[name]["pins"].get("Q")
        if net is None:
            fail(f"chain {chain}: {name} has no net on Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lengths", required=True, help="file for the chain lengths")
    parser.add_argument("--break-chain", type=int, help="chain to break in the copy")
    parser.add_argument("--broken", help="copy of the netlist with the chain broken")
    arguments = parser.parse_args()

    text, instances, loads = read_netlist(arguments.netlist)
    flops = {name for name, instance in instances.items() if SCAN_FLOP.match(instance["cell"])}
    print(f"scan_chains: {arguments.netlist}, {len(instances)} instances, {len(flops)} scan flops")
    if not flops:
        fail("no scan flops in the netlist")

    chains = [trace(instances, loads, chain) for chain in range(CHAINS)]
    seen = {}
    for chain, order in enumerate(chains):
        for name in order:
            if name in seen:
                fail(f"{name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
    missing = flops - set(seen)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

    with open(arguments.lengths, "w") as file:
        for chain, order in enumerate(chains):
            print(f"scan_chains: chain {chain} {len(order)} flops, first {order[0]}, last {order[-1]}")
            file.write(f"{chain} {len(order)} {order[0]} {order[-1]}\n")
    print(f"scan_chains: {sum(len(order) for order in chains)} flops on {CHAINS} chains")

    # Swap the SCD nets of two neighbours in the middle of a chain: the first then loops on itself
    if arguments.break_chain is not None:
        order = chains[arguments.break_chain]
        first, second = order[len(order) // 2], order[len(order) // 2 + 1]
        nets = {name: instances[name]["pins"]["SCD"] for name in (first, second)}
        edits = []
        for name, other in ((first, second), (second, first)):
            start, stop = instances[name]["span"]
            statement = text[start:stop]
            changed = re.sub(r"\.SCD\(\s*" + re.escape(nets[name]) + r"\s*\)",
                             lambda _: f".SCD({nets[other]} )", statement, count=1)
            if changed == statement:
                fail(f"could not rewrite SCD of {name}")
            edits.append((start, stop, changed))
        for start, stop, changed in sorted(edits, reverse=True):
            text = text[:start] + changed + text[stop:]
        with open(arguments.broken, "w") as file:
            file.write(text)
        print(f"scan_chains: chain {arguments.break_chain} broken between {first} and {second}")


if __name__ == "__main__":
    main()
