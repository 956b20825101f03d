#!/usr/bin/env python3
# ============================================================================
# break_chain.py : plants one scan fault in a copy of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^ (\w+) (\\\S+|[A-Za-z_][\w$]*) +\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
PASSING = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")


def fail(message):
    print(f"BREAK FAIL: {message}")
    sys.exit(1)


def parse(text):
    """Instances as (master, name, pins, span of the statement)."""
    instances = []
    for match in STATEMENT.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span(3)))
    return instances


def trace(instances, chain):
    """Scan flops of one chain in shift order, from scan_in[chain]."""
    loads = {}
    for index, (master, _, pins, _) in enumerate(instances):
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append((index, "SI"))
        elif PASSING.match(master) and "A" in pins:
            loads.setdefault(pins["A"], []).append((index, "A"))

    # A QN net also feeds logic, and may reach the next SI through buffers
    # or an inverter pair that repair put there.
    def next_flops(net, depth=0):
        found = []
        for index, pin in loads.get(net, []):
            if pin == "SI":
                found.append(index)
            elif depth < 6:
                found += next_flops(instances[index][2].get("Y", ""), depth + 1)
        return found

    order = []
    net = f"scan_in[{chain}]"
    while True:
        found = next_flops(net)
        if len(found) != 1:
            break
        if found[0] in order:
            fail(f"chain {chain} loops at {instances[found[0]][1]}")
        order.append(found[0])
        net = instances[found[0]][2].get("QN", "")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, required=True, help="position on the chain, from 1")
    parser.add_argument("--fault", choices=["open", "skip"], required=True)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        fail(f"netlist not found: {path}")
    text = path.read_text()
    instances = parse(text)
    order = trace(instances, args.chain)
    if len(order) < 2 or args.flop < 2 or args.flop > len(order):
        fail(f"chain {args.chain} has {len(order)} traced flops, position {args.flop} asked")

    # open: SI tied low. skip: SI taken from the flop before, which leaves
    # that flop a dead end and the chain one shorter.
    index = order[args.flop - 1]
    master, name, pins, (start, end) = instances[index]
    if args.fault == "open":
        new_net = "1'b0"
    else:
        new_net = instances[order[args.flop - 2]][2]["SI"]
    body = text[start:end]
    new_body, count = re.subn(r"\.SI\([^()]*\)", f".SI({new_net})", body)
    if count != 1:
        fail(f"{name} has {count} SI connections")
    Path(args.output).write_text(text[:start] + new_body + text[end:])
    print(f"chain {args.chain}, flop {args.flop} of {len(order)} ({name}): {args.fault}")


if __name__ == "__main__":
    main()
