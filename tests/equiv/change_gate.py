#!/usr/bin/env python3
# ============================================================================
# change_gate.py : one NAND turned into a NOR in a netlist copy
# ============================================================================

import argparse
import re
import sys
from collections import deque
from pathlib import Path

GATE = re.compile(r"^NAND2xp5_ASAP7_75t_[RL]$")
REPLACEMENT = "NOR2xp67_ASAP7_75t_{vt}"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}
FLOPS = re.compile(r"^(SDF|DFF)")
BOXES = re.compile(r"^(DLL|DHL|ICG|fakeram|fakeregfile|jdir_bank)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        return None, None, None
    end = re.search(r"^endmodule\b", text[start.start():], re.M)
    body = text[start.start():start.start() + end.start()]
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    cells = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match[1] in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(match[3]))
        cells.append((match[1], match[2], pins))
    return outputs, cells, start.start()


def output_cone(outputs, cells, skip):
    """Gates in the fan-in of the output ports, nearest first. The search goes
    back through the data pins of flops and stops at macros and latches."""
    driver = {}
    for index, (master, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    queue = deque(sorted(net for net in outputs if not any(net.startswith(s) for s in skip)))
    seen = set(queue)
    order, visited = [], set()
    while queue:
        index = driver.get(queue.popleft())
        if index is None or index in visited:
            continue
        visited.add(index)
        master, _, pins = cells[index]
        if BOXES.match(master):
            continue
        order.append(index)
        for pin, net in pins.items():
            if FLOPS.match(master) and pin != "D":
                continue
            if pin not in OUTPUT_PINS and net not in seen:
                seen.add(net)
                queue.append(net)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip-output", action="append", default=[], help="ports left out of the check")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"change_gate: {path} not found")
        return 1
    text = path.read_text()
    outputs, cells, _ = read_module(text, args.top)
    if cells is None:
        print(f"change_gate: no module {args.top} in {path}")
        return 1

    # The gate nearest an output, so that a difference shows within a few cycles
    for index in output_cone(outputs, cells, args.skip_output):
        master, name, pins = cells[index]
        if not GATE.match(master):
            continue
        replacement = REPLACEMENT.format(vt=master[-1])
        pattern = re.compile(rf"^(\s*){re.escape(master)}(\s+{re.escape(name)}\s*\()", re.M)
        changed, count = pattern.subn(rf"\g<1>{replacement}\g<2>", text)
        if count != 1:
            print(f"change_gate: {name} found {count} times")
            return 1
        Path(args.output).write_text(changed)
        print(f"changed {name} from {master} to {replacement}, driving net {pins['Y']}")
        return 0
    print(f"change_gate: no NAND2xp5 in the fan-in of the outputs of {args.top}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
