#!/usr/bin/env python3
# ============================================================================
# prepare.py : file list of the reset simulation, RTL or netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_flush"))
import prepare as flush  # noqa: E402

RTL_PATTERNS = ["rtl/common/jdir_pkg.sv", "rtl/common/jdir_[!p]*.sv", "rtl/bank/*.sv",
                "rtl/top/*.sv"]


def rtl_files(rtl_root):
    files = []
    for pattern in RTL_PATTERNS:
        found = sorted(Path(rtl_root).glob(pattern))
        if not found:
            raise flush.PrepareError(f"no RTL matches {rtl_root}/{pattern}")
        files += found
    return files


def netlist_models(netlists, kit, out):
    """Kit twins for the LVT and SLVT cells of the netlists, stubs for taps."""
    masters = set()
    for path in netlists:
        text = flush.read(path, "netlist")
        found = flush.INSTANCE.findall(text)
        if not found:
            raise flush.PrepareError(f"netlist holds no cell instance: {path}")
        masters.update(master for master, _ in found)
    macros = {Path(m).stem for m in flush.MACRO_MODELS} | {"jdir_bank"}
    models = []
    missing = []
    for master in sorted(masters - macros):
        if flush.PHYSICAL_ONLY.match(master):
            models.append(f"module {master} ();\nendmodule")
            continue
        twin = master.rsplit("_ASAP7_75t_", 1)[0] + "_ASAP7_75t_R"
        if twin not in kit:
            missing.append(master)
        elif twin != master:
            models.append(flush.wrapper(master, twin, kit[twin]))
    if missing:
        raise flush.PrepareError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    cells = out / "cells.v"
    cells.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", required=True, help="folder holding rtl/")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlists of the top and the partition, in place of the RTL")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_files, kit = flush.kit_modules(Path(args.flow_home) / flush.KIT_MODELS)

    # The package is read from the RTL in both runs, for the testbench.
    files = [Path(args.rtl_root) / "rtl/common/jdir_pkg.sv"]
    if args.netlist:
        files.append(netlist_models(args.netlist, kit, out))
        files += [Path(n).resolve() for n in args.netlist]
    else:
        files = rtl_files(args.rtl_root)
    files = [Path(f).resolve() for f in files]
    files += kit_files
    files += [Path(args.root) / m for m in flush.MACRO_MODELS]
    files.append(Path(args.root) / "tests/reset_sim/reset_sim_tb.sv")
    (out / "files.f").write_text("".join(f"{f}\n" for f in files))
    print(f"{'netlist' if args.netlist else 'RTL'}: {len(files)} files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except flush.PrepareError as error:
        print(f"RESET SIM FAIL: {error}")
        sys.exit(1)
