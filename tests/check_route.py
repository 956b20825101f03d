#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed slack and router violations against pending rows
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# Figures of the final report that must not be negative, and the router's
# violation reports that must be empty
SLACK_FIGURES = ["wns", "tns", "hold_tns_ss", "hold_tns_ff", "setup_ss", "hold_ss", "setup_ff", "hold_ff"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.build) / args.level / "reports"
    final = reports / "13_final.rpt"
    if not final.is_file():
        print(f"ROUTE FAIL: {final} not found")
        return 1
    figures = {}
    for line in final.read_text().splitlines():
        match = re.fullmatch(r"(\w+)\s+(-?[\d.]+)( \S+)?", line.strip())
        if match:
            figures[match[1]] = float(match[2])
    missing = [name for name in SLACK_FIGURES if name not in figures]
    if missing:
        print(f"ROUTE FAIL: {final} has no {', '.join(missing)}")
        return 1

    pending = Path(args.pending).read_text() if Path(args.pending).is_file() else ""
    listed = {line.split()[0] for line in pending.splitlines() if line.strip() and not line.startswith("#")}

    failed = False
    for name in SLACK_FIGURES:
        key = f"route_{args.level}_{name}"
        value = figures[name]
        state = "PASS" if value >= 0 else ("OPEN" if key in listed else "FAIL")
        failed |= state == "FAIL"
        print(f"{state}  {name:12s} {value:9.1f} ps" + (f"  (listed as {key})" if state == "OPEN" else ""))

    for report in ("12_drc.rpt", "13_drc.rpt"):
        path = reports / report
        if not path.is_file():
            print(f"ROUTE FAIL: {path} not found")
            return 1
        markers = len(re.findall(r"violation type", path.read_text(), re.I))
        text = path.read_text().strip()
        state = "PASS" if not text else "FAIL"
        failed |= state == "FAIL"
        print(f"{state}  {report:12s} {markers} violations" if text else f"PASS  {report:12s} empty")

    print(f"ROUTE {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
