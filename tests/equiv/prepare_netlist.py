#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py : layout netlist copy for the equivalence check
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class PrepareError(Exception):
    pass


def module_span(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise PrepareError(f"no module {top}")
    end = re.search(r"^endmodule\b", text[start.start():], re.M)
    if not end:
        raise PrepareError(f"module {top} has no endmodule")
    return start.start(), start.start() + end.start()


def drop_outputs(body, names):
    """Takes output ports out of the port list and keeps them as wires."""
    header_end = body.index(");")
    header, rest = body[:header_end], body[header_end:]
    for name in names:
        ports = [port.strip() for port in header[header.index("(") + 1:].split(",")]
        if name not in ports:
            raise PrepareError(f"the module has no port {name}")
        ports.remove(name)
        header = header[:header.index("(") + 1] + ",\n    ".join(ports)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", re.M)
        rest, count = declaration.subn(rf"\1wire\2{name};", rest, count=1)
        if count != 1:
            raise PrepareError(f"no output declaration of {name}")
    return header + rest


def tie_pins(body, holds):
    """Ties the named pins of matching cells to 0, as a held scan enable."""
    tied = {hold: 0 for hold in holds}

    def rewrite(statement):
        words = statement.split(None, 2)
        if len(words) < 3:
            return statement
        for hold in holds:
            master, pin = hold.split("/")
            if fnmatch.fnmatchcase(words[0], master):
                statement, count = re.subn(rf"\.{re.escape(pin)}\s*\(([^()]*)\)", f".{pin}(1'b0)", statement)
                if count != 1:
                    raise PrepareError(f"{words[1]} ({words[0]}) has {count} pins {pin}")
                tied[hold] += 1
        return statement

    body = ";".join(rewrite(statement) for statement in body.split(";"))
    for hold, count in tied.items():
        if count == 0:
            raise PrepareError(f"no cell matches {hold}")
        print(f"tied {count} pins {hold} to 0")
    return body


def drop_unconnected(body):
    """Removes instances without connections, such as tap cells."""
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    masters = {}
    for match in pattern.finditer(body):
        masters[match[1]] = masters.get(match[1], 0) + 1
    for master, count in sorted(masters.items()):
        print(f"removed {count} unconnected {master}")
    return pattern.sub("", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], help="MASTER_PATTERN/PIN")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file() or path.stat().st_size == 0:
        raise PrepareError(f"netlist not found or empty: {path}")
    text = path.read_text()
    start, end = module_span(text, args.top)
    body = text[start:end]
    body = drop_outputs(body, args.drop_output)
    body = drop_unconnected(body)
    if args.tie_low:
        body = tie_pins(body, args.tie_low)
    Path(args.output).write_text(text[:start] + body + text[end:])
    print(f"wrote {args.output}: {args.top} without {' '.join(args.drop_output) or 'no port'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PrepareError as error:
        print(f"EQUIV FAIL: {error}")
        sys.exit(1)
