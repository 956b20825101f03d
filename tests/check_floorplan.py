#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Holds a level's placed or final DEF to the floorplan and the scan targets.

    python3 tests/check_floorplan.py LEVEL [--def FILE] [--settings FILE]
                                     [--limits FILE] [--lef FILE ...]

By default the DEF is build/LEVEL/placed.def, the settings are
flow/LEVEL/settings.mk, the limits are signoff/LEVEL.limits.toml, and the LEF
files come from TECH_LEF, SC_LEFS and MACRO_LEFS as the Makefile exports them.
Any file that is missing or cannot be parsed fails the check.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

# ---------------------------------------------------------------- targets
# Implementation targets of the Jacobsite-DIR specification, section 10.3,
# the chains of each group, section 8.2, and the die's shape, section 9. The
# top has no utilization target of its own, so it is held to the flow's
# TARGET_UTILIZATION.
CHAIN_BALANCE = 0.05          # longest over shortest chain of a group, less one
CHAIN_MAX_FLOPS = 1100
CHAINS = {"jdir_bank": 12, "jdir_top": 16}
PARTITION_UTILIZATION = 0.63  # cells, taps and macros over the core, final layout
UTILIZATION_TOLERANCE = 0.02  # either side of the partition's target
DIE_ASPECT = (1.52, 1.68)     # top's die, width over height
MAX_BUFFER_DEPTH = 16         # buffers, inverters and gates traced between two chain links
CHANNEL_MAX_UM = 12.0
CLOCK_PIN_TOLERANCE = 0.01    # share of the edge length
EDGE_TOLERANCE_UM = 0.5       # a pin this close to an edge lies on it
HARDENED_BLOCKS = {"jdir_bank"}
SRAM_KEEPOUT_UM = 1.08        # no standard cell this close to an SRAM
SRAM_ORIENTATIONS = {"N", "FN"}     # R0 and MY
SOUTH_PARTITION = "FS"              # MX
NORTH_PARTITION = "N"               # R0

TOP_SIDES = [
    ("north", ["rx*", "tx*"]),
    ("west",  ["pt_in*"]),
    ("east",  ["pt_out*"]),
    ("south", ["clk", "shift_clk", "tck", "rst_n", "tap_*", "scan_in*", "scan_out*"]),
]

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    """A file that is missing or cannot be read, which fails the check."""


# ============================================================================
# Readers
# ============================================================================

def read_text(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    text = Path(path).read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"{what} is empty: {path}")
    return text


def read_settings(path):
    """Variables of a settings.mk, with continued lines joined."""
    text = read_text(path, "settings").replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"([A-Z_][A-Z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$", line)
        if not match:
            raise CheckError(f"{path}: cannot parse the line '{line}'")
        name, operator, value = match.groups()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        else:
            values[name] = value.strip()
    return values


def read_lefs(paths):
    """{macro: (width, height, class)} and the site height, in um. Taps and end caps may touch a keep-out."""
    macros, site_height = {}, None
    for path in paths:
        text = read_text(path, "LEF")
        # A site's definition, not a macro's SITE statement, which ends in ';'
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size and "CORE" in match[2]:
                site_height = float(size[2])
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match[2], re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match[1]} has no SIZE or CLASS")
            macros[match[1]] = (float(size[1]), float(size[2]), kind[1])
    if not macros:
        raise CheckError("no LEF macro was read")
    return macros, site_height


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a placed DEF."""
    text = read_text(path, "DEF")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wires": []}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units[1])
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        records = [record.strip() for record in re.split(r"^\s*- ", match[2], flags=re.M)[1:]]
        if len(records) != int(match[1]):
            raise CheckError(f"{path}: {name} announces {match[1]} records and holds {len(records)}")
        return records

    for record in section("COMPONENTS"):
        words = record.split()
        if len(words) < 3 or not record.endswith(";"):
            raise CheckError(f"{path}: cannot parse the component '{record[:80]}'")
        name, master = words[:2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        placed = place is not None
        x, y, orientation = (place[2], place[3], place[4]) if placed else (None, None, None)
        design["components"][unescape(name)] = {
            "master": master, "placed": placed,
            "x": int(x) / scale if placed else None, "y": int(y) / scale if placed else None,
            "orient": orientation}

    for record in section("PINS"):
        name = unescape(record.split()[0])
        if re.search(r"\+ USE (POWER|GROUND)", record) or "+ SPECIAL" in record:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        layers = re.findall(r"\+ LAYER (\S+)", record)
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        design["pins"][name] = {
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
            "layers": layers, "direction": direction[1] if direction else None}

    for record in section("NETS"):
        name = unescape(record.split()[0])
        head = record.split("+", 1)[0]
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = ends
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record):
            design["wires"].append((name, layer))
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.rows = []

    def item(self, name, passed, text):
        self.rows.append((name, passed, text))

    def show(self):
        width = max(len(name) for name, _, _ in self.rows)
        for name, passed, text in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {text}")
        return all(passed for _, passed, _ in self.rows)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None


def utilization(report, design, macros, site_height, settings, level):
    if site_height is None:
        raise CheckError("no CORE site was read from the LEF files")
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    left = min(x for x, _, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    bottom = min(y for _, y, _ in design["rows"])
    top = max(y for _, y, _ in design["rows"]) + site_height
    core = (right - left) * (top - bottom)
    used = 0.0
    fill = 0
    for name, component in design["components"].items():
        if component["master"] not in macros:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        # A hardened partition lies outside the level's rows
        if component["master"] in HARDENED_BLOCKS:
            continue
        width, height, kind = macros[component["master"]]
        # Fillers and decaps of the final layout only take up what is free
        if kind == "CORE SPACER":
            fill += 1
            continue
        used += width * height
    share = used / core
    if level == "jdir_bank":
        target = PARTITION_UTILIZATION
        passed = abs(share - target) <= UTILIZATION_TOLERANCE + 1e-9
        goal = f"specification target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points"
    else:
        if not settings.get("TARGET_UTILIZATION"):
            raise CheckError("the settings give no TARGET_UTILIZATION")
        target = float(settings["TARGET_UTILIZATION"])
        passed = share <= target
        goal = f"flow target at most {100 * target:.0f}%"
    report.item("utilization", passed,
                f"{100 * share:.1f}% of a {right - left:.1f} x {top - bottom:.1f} um core, {goal}"
                + (f", {fill} filler{'s' if fill > 1 else ''} left out" if fill else ""))


def die_aspect(report, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if width <= 0 or height <= 0:
        raise CheckError(f"the die of {width} x {height} um is empty")
    aspect = width / height
    low, high = DIE_ASPECT
    report.item("aspect", low <= aspect <= high,
                f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (specification {low:.2f} to {high:.2f}), "
                f"{width * height:,.0f} um2")


def macro_legality(report, design, macros):
    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]][2].startswith("BLOCK")}
    if not blocks:
        raise CheckError("the DEF has no macro")
    die_lx, die_ly, die_ux, die_uy = design["die"]
    faults = []
    boxes = {}
    for name, component in blocks.items():
        if not component["placed"]:
            faults.append(f"{name} unplaced")
            continue
        box = box_of(component, macros)
        boxes[name] = box
        lx, ly, ux, uy = box
        if lx < die_lx or ly < die_ly or ux > die_ux or uy > die_uy:
            faults.append(f"{name} outside the die")
        # Manufacturing grid of 1 nm
        if abs(lx * 1000 - round(lx * 1000)) > 1e-6 or abs(ly * 1000 - round(ly * 1000)) > 1e-6:
            faults.append(f"{name} off the 1 nm grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    report.item("macros/legal", not faults,
                f"{len(blocks)} macros inside the die, on the grid, apart" if not faults else "; ".join(faults[:5]))


def box_of(component, macros):
    width, height, _ = macros[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def keepouts(report, design, macros):
    srams = {name: box_of(component, macros) for name, component in design["components"].items()
             if component["master"].startswith(("fakeram", "fakeregfile"))}
    if not srams:
        report.item("keepouts", True, "no SRAM in this level")
        return
    close = []
    for name, component in design["components"].items():
        kind = macros[component["master"]][2]
        if name in srams or kind == "BLOCK" or kind.startswith(("CORE WELLTAP", "ENDCAP")) or not component["placed"]:
            continue
        lx, ly, ux, uy = box_of(component, macros)
        # A cell that abuts the keep-out edge is outside it: allow 1 nm of rounding
        keep = SRAM_KEEPOUT_UM - 0.001
        for sram, (slx, sly, sux, suy) in srams.items():
            if lx < sux + keep and ux > slx - keep and ly < suy + keep and uy > sly - keep:
                close.append(f"{name} by {sram}")
    report.item("keepouts", not close,
                f"{len(close)} standard cells within {SRAM_KEEPOUT_UM} um of {len(srams)} SRAMs"
                + (f": {', '.join(close[:3])}" if close else ""))


def side_of(pin, die):
    lx, ly, ux, uy = die
    gaps = {"west": pin["x"] - lx, "east": ux - pin["x"], "south": pin["y"] - ly, "north": uy - pin["y"]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else None


def pin_sides(report, design, level):
    pins, die = design["pins"], design["die"]
    unplaced = sorted(name for name, pin in pins.items() if pin["x"] is None)
    if unplaced:
        report.item("pins/placed", False, f"{len(unplaced)} ports have no place: {', '.join(unplaced[:5])}")
        return
    wrong = []
    if level == "jdir_bank":
        # The spine edge is south in the partition's own frame.
        wrong = [f"{name} ({side_of(pin, die)})" for name, pin in pins.items() if side_of(pin, die) != "south"]
        report.item("pins/sides", not wrong, f"{len(pins) - len(wrong)} of {len(pins)} ports on the spine edge"
                    + (f"; off it: {', '.join(sorted(wrong)[:5])}" if wrong else ""))
        if "clk" not in pins:
            raise CheckError("the DEF has no port clk")
        middle = (die[0] + die[2]) / 2
        off = abs(pins["clk"]["x"] - middle)
        report.item("pins/clock", off <= CLOCK_PIN_TOLERANCE * (die[2] - die[0]),
                    f"clk {off:.2f} um from the middle of the spine edge")
        return
    for name, pin in pins.items():
        wanted = next((side for side, patterns in TOP_SIDES if matches(name, patterns)), None)
        if wanted is None:
            wrong.append(f"{name} (no rule)")
        elif side_of(pin, die) != wanted:
            wrong.append(f"{name} ({side_of(pin, die)}, not {wanted})")
    report.item("pins/sides", not wrong, f"{len(pins) - len(wrong)} of {len(pins)} ports on their edge"
                + (f"; wrong: {', '.join(sorted(wrong)[:5])}" if wrong else ""))


def orientations(report, design, macros, level):
    wrong, count = [], 0
    middle = (design["die"][1] + design["die"][3]) / 2
    for name, component in design["components"].items():
        master = component["master"]
        if level == "jdir_bank" and master.startswith("fakeram"):
            count += 1
            if component["orient"] not in SRAM_ORIENTATIONS:
                wrong.append(f"{name} {DEF_ORIENTATIONS.get(component['orient'], component['orient'])}")
        elif level == "jdir_top" and master == "jdir_bank":
            count += 1
            lx, ly, ux, uy = box_of(component, macros)
            wanted = SOUTH_PARTITION if (ly + uy) / 2 < middle else NORTH_PARTITION
            if component["orient"] != wanted:
                wrong.append(f"{name} {DEF_ORIENTATIONS.get(component['orient'], component['orient'])}, "
                             f"not {DEF_ORIENTATIONS[wanted]}")
    if count == 0:
        raise CheckError(f"the DEF holds no {'SRAM' if level == 'jdir_bank' else 'partition'}")
    report.item("orientation", not wrong, f"{count - len(wrong)} of {count} macros turned as planned"
                + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))


def channels(report, design, macros):
    """Gaps between the partitions of each row, which are placed two by two."""
    boxes = sorted((box_of(component, macros), name) for name, component in design["components"].items()
                   if component["master"] in HARDENED_BLOCKS and component["placed"])
    rows = []
    for box, name in sorted(boxes, key=lambda item: item[0][1]):
        row = next((row for row in rows if box[1] < row[0][0][3] and row[0][0][1] < box[3]), None)
        if row is None:
            rows.append([(box, name)])
        else:
            row.append((box, name))
    if len(boxes) != 4 or len(rows) != 2 or any(len(row) != 2 for row in rows):
        report.item("channels", False, f"{len(boxes)} placed partitions in {len(rows)} rows, not two rows of two")
        return
    widths = []
    for row in rows:
        (west, west_name), (east, east_name) = sorted(row)
        widths.append((east[0] - west[2], f"{west_name}-{east_name}"))
    wide = [f"{pair} {width:.2f} um" for width, pair in widths if width > CHANNEL_MAX_UM or width < 0]
    report.item("channels", not wide,
                f"{', '.join(f'{pair} {width:.2f} um' for width, pair in widths)}, limit {CHANNEL_MAX_UM:.0f} um")


def chains(report, design, settings, level):
    """Traces each chain from its scan_in port through SI and Q/QN to scan_out."""
    components, nets = design["components"], design["nets"]
    net_of = {}
    for net, ends in nets.items():
        for end in ends:
            net_of[end] = net
    wanted, most = CHAINS[level], CHAIN_MAX_FLOPS
    excluded = settings.get("SCAN_EXCLUDE", "").split()

    def scan_loads(net, depth=0):
        """Scan inputs and scan_out ports on a net, through buffers and inverters."""
        loads, ports = [], []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if matches(pin, ["scan_out*"]):
                    ports.append(pin)
                continue
            master = components[inst]["master"]
            if master.startswith("SDFH") and pin == "SI":
                loads.append((inst, ("QN", "Q"), 1))
            elif master.startswith("DLL") and pin == "D":
                loads.append((inst, ("Q",), 0))
            elif master == "jdir_bank" and pin.startswith("scan_in"):
                loads.append((inst, (pin.replace("scan_in", "scan_out"),), 0))
            elif master.startswith(("BUF", "HB", "INV", "CKINV", "CKBUF")) and pin == "A" and depth < MAX_BUFFER_DEPTH and (inst, "Y") in net_of:
                more_loads, more_ports = scan_loads(net_of[(inst, "Y")], depth + 1)
                loads += more_loads
                ports += more_ports
            elif master.startswith("AND2") and pin in ("A", "B") and depth < MAX_BUFFER_DEPTH and (inst, "Y") in net_of:
                # A tail may reach its port through a gate with the test mode,
                # but a chain never passes a gate on the way to a flop
                ports += scan_loads(net_of[(inst, "Y")], depth + 1)[1]
        return loads, ports

    def follow(net):
        """(flops, end port, fault) of the chain that starts on net."""
        flops, seen = 0, set()
        while True:
            if net in seen:
                return flops, None, f"loops at {net}"
            seen.add(net)
            loads, ports = scan_loads(net)
            if ports and not loads:
                return flops, ports[0], None
            if len(loads) != 1 or ports:
                return flops, None, f"branches or stops at {net}"
            inst, pins, count = loads[0]
            flops += count
            following = next((net_of[(inst, pin)] for pin in pins if (inst, pin) in net_of), None)
            if following is None:
                return flops, None, f"ends at {inst}"
            net = following

    lengths, faults, chained = {}, [], 0
    scan_ins = sorted((name for name in design["pins"] if matches(name, ["scan_in*"])),
                      key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for port in scan_ins:
        index = int(re.sub(r"\D", "", port) or 0)
        net = net_of.get(("PIN", port))
        if net is None:
            faults.append(f"{port} is not connected")
            continue
        flops, end, fault = follow(net)
        if fault:
            faults.append(f"{port} {fault}")
        elif int(re.sub(r"\D", "", end) or 0) != index:
            faults.append(f"{port} ends at {end}")
        elif index < wanted:
            lengths[index] = flops
            chained += flops
        elif flops:
            faults.append(f"{port} passes {flops} flops of this level on a partition's chain")

    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|ASYNC_DFF|SDFL)", component["master"]) and not matches(name, excluded)]
    report.item("chains/count", len(lengths) == wanted and not faults,
                f"{len(lengths)} chains of {wanted} traced" + (f"; {'; '.join(faults[:3])}" if faults else ""))
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        report.item("chains/length", longest <= most, f"longest {longest} flops, limit {most}")
        spread = longest / shortest - 1 if shortest else float("inf")
        report.item("chains/balance", spread <= CHAIN_BALANCE,
                    f"{shortest} to {longest} flops, {100 * spread:.1f}% apart, limit {100 * CHAIN_BALANCE:.0f}%")
    report.item("chains/all_flops", chained == len(scan_flops) and not plain,
                f"{chained} of {len(scan_flops)} scan flops on chains, {len(plain)} plain flops outside SCAN_EXCLUDE"
                + (f": {', '.join(sorted(plain)[:3])}" if plain else ""))


def layers(report, design, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if not top_layer:
        raise CheckError("the limits give no [routing] top_layer")
    highest = layer_number(top_layer)
    setting = settings.get("MAX_ROUTING_LAYER")
    report.item("layers/setting", setting == top_layer, f"MAX_ROUTING_LAYER {setting}, specification {top_layer}")
    above = sorted({name for name, pin in design["pins"].items()
                    for layer in pin["layers"] if (layer_number(layer) or 0) > highest})
    above += sorted({net for net, layer in design["wires"] if (layer_number(layer) or 0) > highest})
    report.item("layers/signals", not above, f"{len(above)} ports or nets above {top_layer}"
                + (f": {', '.join(above[:5])}" if above else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=["jdir_bank", "jdir_top"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--limits")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    def_file = args.def_file or f"build/{args.level}/placed.def"
    settings_file = args.settings or f"flow/{args.level}/settings.mk"
    limits_file = args.limits or f"signoff/{args.level}.limits.toml"
    lefs = args.lef or [path for name in ("TECH_LEF", "SC_LEFS", "MACRO_LEFS") for path in os.environ.get(name, "").split()]

    report = Report()
    try:
        if not lefs:
            raise CheckError("no LEF files: give --lef, or TECH_LEF, SC_LEFS and MACRO_LEFS")
        settings = read_settings(settings_file)
        try:
            limits = tomllib.loads(read_text(limits_file, "limits"))
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{limits_file}: {error}")
        macros, site_height = read_lefs(lefs)
        design = read_def(def_file)
        print(f"{args.level}: {def_file}, {len(design['components'])} components, {len(design['pins'])} signal ports")
        utilization(report, design, macros, site_height, settings, args.level)
        keepouts(report, design, macros)
        pin_sides(report, design, args.level)
        orientations(report, design, macros, args.level)
        if args.level == "jdir_top":
            die_aspect(report, design)
            channels(report, design, macros)
        macro_legality(report, design, macros)
        chains(report, design, settings, args.level)
        layers(report, design, settings, limits)
    except CheckError as error:
        if report.rows:
            report.show()
        print(f"FLOORPLAN FAIL: {error}")
        return 1
    passed = report.show()
    print(f"FLOORPLAN {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
