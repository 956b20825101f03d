#!/usr/bin/env python3
# ============================================================================
# prepare.py : simulation netlist, cell models and chain table for a flush
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_MODELS    = "platforms/asap7/verilog/stdcell"
MACRO_MODELS  = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv",
                 "tb/macros/fakeregfile_128x64.sv"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP     = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE      = re.compile(r"^[ \t]+([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
PORT_HEADER   = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
SCAN_DELAY_NS = "0.001"
GROUP_CHAINS  = 12
TOP_CHAINS    = 16
BANKS         = 4


class PrepareError(Exception):
    pass


def read(path, what):
    path = Path(path)
    if not path.is_file():
        raise PrepareError(f"{what} not found: {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise PrepareError(f"{what} is empty: {path}")
    return text


# ---------------------------------------------------------------- kit models
def kit_modules(kit_dir):
    """Port lists of the kit's RVT cell models, by module name."""
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        raise PrepareError(f"no cell models in {kit_dir}")
    modules = {}
    for path in files:
        for name, ports, body in PORT_HEADER.findall(path.read_text(errors="replace")):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[name] = [(port.strip(), directions.get(port.strip(), "input"))
                             for port in ports.split(",") if port.strip()]
    return files, modules


def wrapper(name, twin, ports, output_delay=None):
    """A module of the netlist's name that instantiates the kit's model."""
    lines = [f"module {name} ({', '.join(p for p, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    if output_delay is None:
        connections = ", ".join(f".{p}({p})" for p, _ in ports)
        lines.append(f"  {twin} u_cell ({connections});")
    else:
        outputs = [p for p, d in ports if d == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #{output_delay} {port} = {port}_cell;")
        connections = ", ".join(f".{p}({p}_cell)" if d == "output" else f".{p}({p})"
                                for p, d in ports)
        lines.append(f"  {twin} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------- chain table
def read_chains(path):
    """Chain index to (flops, inverting) from a stitch record."""
    chains = {}
    for line in read(path, "chain record").splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("yes", "no"):
            raise PrepareError(f"{path}: cannot parse the line '{line}'")
        flops = int(fields[1])
        inverting = fields[3] == "yes"
        if inverting != bool(flops % 2):
            raise PrepareError(f"{path}: chain {fields[0]} of {flops} flops is recorded "
                               f"as {'inverting' if inverting else 'not inverting'}")
        chains[int(fields[0])] = (flops, inverting)
    if not chains:
        raise PrepareError(f"{path}: no chains")
    return chains


def expect_chains(chains, count, path):
    missing = [i for i in range(count) if i not in chains]
    if missing or len(chains) != count:
        raise PrepareError(f"{path}: {len(chains)} chains recorded, {count} expected")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["jdir_bank", "jdir_top"])
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--bank-netlist", help="the partition's stitched netlist (top only)")
    parser.add_argument("--bank-chains", help="the partition's scan_chains.txt (top only)")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_files, kit = kit_modules(Path(args.flow_home) / KIT_MODELS)

    netlists = [("netlist", args.netlist, "level.v")]
    if args.level == "jdir_top":
        if not args.bank_netlist or not args.bank_chains:
            raise PrepareError("the top needs --bank-netlist and --bank-chains")
        netlists.append(("partition netlist", args.bank_netlist, "partition.v"))

    # Scan flops get 1 ps from clock to output. In zero delay a flop behind
    # more gates on its clock (a clock gate, a stagger tap, a tree buffer)
    # could otherwise take its neighbour's new value on the same edge.
    masters = set()
    sim_files = []
    scan_flops = {}
    for what, path, copy_name in netlists:
        text = read(path, what)
        found = INSTANCE.findall(text)
        if not found:
            raise PrepareError(f"{what} holds no cell instance: {path}")
        scan_flops[what] = sum(1 for master, _ in found if SCAN_FLOP.match(master))
        masters.update(master for master, _ in found)
        text = re.sub(r"^([ \t]+)(SDFHx\d+_ASAP7_75t_(?:R|L|SL))([ \t])", r"\1\2_flush\3",
                      text, flags=re.M)
        target = out / copy_name
        target.write_text(text)
        sim_files.append(target)

    macros = {Path(m).stem for m in MACRO_MODELS}
    models = []
    missing = []
    for master in sorted(masters):
        if master in macros or master == "jdir_bank":
            continue
        if PHYSICAL_ONLY.match(master):
            models.append(f"module {master} ();\nendmodule")
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if twin not in kit:
            missing.append(master)
            continue
        if SCAN_FLOP.match(master):
            models.append(wrapper(f"{master}_flush", twin, kit[twin], output_delay=SCAN_DELAY_NS))
        elif twin != master:
            models.append(wrapper(master, twin, kit[twin]))
    if missing:
        raise PrepareError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    if "jdir_bank" in masters and args.level != "jdir_top":
        raise PrepareError("the partition netlist instantiates jdir_bank")

    cells = out / "cells.v"
    cells.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")

    # Chain table: flops, then 1 for an inverting chain
    chains = read_chains(args.chains)
    if args.level == "jdir_bank":
        expect_chains(chains, GROUP_CHAINS, args.chains)
        table = [chains[i] for i in range(GROUP_CHAINS)]
    else:
        expect_chains(chains, TOP_CHAINS, args.chains)
        bank = read_chains(args.bank_chains)
        expect_chains(bank, GROUP_CHAINS, args.bank_chains)
        table = [chains[i] for i in range(TOP_CHAINS)]
        table += [bank[i % GROUP_CHAINS] for i in range(BANKS * GROUP_CHAINS)]

    # Every scan flop of a level must be on one of its chains.
    recorded = sum(flops for flops, _ in table[:TOP_CHAINS if args.level == "jdir_top" else GROUP_CHAINS])
    if scan_flops["netlist"] != recorded:
        raise PrepareError(f"the netlist holds {scan_flops['netlist']} scan flops, "
                           f"the chains {recorded}")
    if args.level == "jdir_top":
        bank_recorded = sum(flops for flops, _ in table[TOP_CHAINS:TOP_CHAINS + GROUP_CHAINS])
        if scan_flops["partition netlist"] != bank_recorded:
            raise PrepareError(f"the partition netlist holds {scan_flops['partition netlist']} "
                               f"scan flops, its chains {bank_recorded}")

    (out / "chains.txt").write_text("".join(f"{flops} {int(inverting)}\n" for flops, inverting in table))

    files = ["+define+FLUSH_TOP"] if args.level == "jdir_top" else []
    files += [str(p) for p in kit_files]
    files += [str(Path(args.root) / m) for m in MACRO_MODELS]
    files += [str(cells)] + [str(p) for p in sim_files]
    files.append(str(Path(args.root) / "tests/scan_flush/scan_flush_tb.sv"))
    (out / "files.f").write_text("\n".join(files) + "\n")

    print(f"{args.level}: {len(table)} chains, longest {max(f for f, _ in table)}, "
          f"{len(masters)} cell types, {len(models)} generated models")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PrepareError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
