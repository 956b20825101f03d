#!/usr/bin/env python3
# ============================================================================
# check_partition_power.py : partition power of the top's shift IR run
# ============================================================================

import argparse
import json
import sys
import tomllib
from pathlib import Path

# The top's shift configuration gives the partition's power by hand, to the
# hundredth of a milliwatt, because sign-off's own default for a hardened
# block is its whole run, which takes the functional workload. The value
# must equal what the partition's own shift run measured.
TOLERANCE_MW = 0.005


class CheckError(Exception):
    pass


def configured_power(config, macro):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    macros = settings.get("power", {}).get("macro_mw", {})
    if macro not in macros:
        raise CheckError(f"{config} gives no power.macro_mw for {macro}")
    return float(macros[macro])


def measured_power(report):
    if not Path(report).is_file():
        raise CheckError(f"the partition's shift report is missing: {report}")
    with open(report) as handle:
        data = json.load(handle)
    checks = data.get("checks", {})
    if checks.get("power", {}).get("status") != "pass":
        raise CheckError(f"the power check of {report} did not pass")
    figure = data.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{report} has no power_mw figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/jdir_top_shift.toml")
    parser.add_argument("--report", default="build/release/jdir_bank_shift/report.json")
    parser.add_argument("--macro", default="jdir_bank")
    args = parser.parse_args()
    try:
        given = configured_power(args.config, args.macro)
        measured = measured_power(args.report)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"PARTITION POWER FAIL: {error}")
        return 1
    line = (f"{args.macro} at {given:.3f} mW in {args.config}, "
            f"{measured:.3f} mW measured in {args.report}")
    if abs(given - measured) > TOLERANCE_MW:
        print(f"PARTITION POWER FAIL: {line}, apart by more than {TOLERANCE_MW} mW")
        return 1
    print(f"PARTITION POWER PASS: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
