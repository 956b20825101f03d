#!/usr/bin/env python3
# ============================================================================
# check_shares.py : SLVT cell share and hold-buffer area share
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.25             # share of the cells of a level, at most
HOLD_AREA_LIMIT = 0.07        # share of the cell area of a level, under
SLVT_SUFFIX = "_ASAP7_75t_SL"
HOLD_NAME = re.compile(r"^hold\d+$")      # as hold repair names its buffers
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise CheckError(f"{what} is empty: {path}")
    return text


# ---------------------------------------------------------------- LEF
def read_sizes(paths):
    """Width and height of every MACRO, in um."""
    sizes = {}
    classes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: MACRO {name} has no SIZE")
            sizes[name] = float(size.group(1)) * float(size.group(2))
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            classes[name] = kind.group(1) if kind else ""
    if not sizes:
        raise CheckError("the LEF files hold no MACRO")
    return sizes, classes


# ---------------------------------------------------------------- DEF
def read_components(path):
    """(instance, master) of every component of a DEF."""
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"{path}: cannot parse the component '{statement[:80]}'")
        components.append((fields[1], fields[2]))
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    return components


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    components = read_components(args.def_file)

    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if classes[master] != "CORE" or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        area += sizes[master]
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
        if HOLD_NAME.match(name):
            if not BUFFER.match(master):
                raise CheckError(f"{name} is named as a hold buffer but is a {master}")
            hold_count += 1
            hold_area += sizes[master]
    if unknown:
        raise CheckError(f"no LEF for {len(unknown)} masters: {' '.join(sorted(unknown)[:10])}")
    if cells == 0:
        raise CheckError(f"{args.def_file}: no standard cells")

    slvt_share = slvt / cells
    hold_share = hold_area / area
    results = [
        ("slvt", slvt_share <= SLVT_LIMIT,
         f"{slvt} of {cells} cells SLVT, {100 * slvt_share:.2f}% (limit {100 * SLVT_LIMIT:.0f}%)"),
        ("hold", hold_share < HOLD_AREA_LIMIT,
         f"{hold_count} hold buffers, {hold_area:.2f} of {area:.2f} um2, "
         f"{100 * hold_share:.2f}% (limit under {100 * HOLD_AREA_LIMIT:.0f}%)"),
    ]
    failed = 0
    for item, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {item:5} {text}")
        failed += not passed
    print(f"SHARES {'FAIL' if failed else 'PASS'}: {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SHARES FAIL: {error}")
        sys.exit(1)
