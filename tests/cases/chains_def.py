#!/usr/bin/env python3
# ============================================================================
# chains_def.py : partition DEF with scan chains of given lengths
# ============================================================================

import argparse
import sys

WIDTH_NM = 200016
HEIGHT_NM = 100170
ROW_STEP_NM = 270
SITE_NM = 54


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths", help="flops of each chain, comma-separated")
    args = parser.parse_args()
    lengths = [int(value) for value in args.lengths.split(",")]

    rows = [f"ROW ROW_{index} asap7sc7p5t 0 {270 + index * ROW_STEP_NM} N DO {WIDTH_NM // SITE_NM} BY 1 STEP {SITE_NM} 0 ;"
            for index in range(300)]

    # Flops stand in columns of 300, far from the SRAM
    components = ["- u_sram fakeram_256x64 + FIXED ( 150000 40000 ) N ;"]
    nets = []
    pins = [f"- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -144 ) ( 12 144 ) "
            f"+ FIXED ( {WIDTH_NM // 2} 144 ) N ;"]
    clock_loads = []
    count = 0
    for chain, length in enumerate(lengths):
        previous = ("PIN", f"scan_in[{chain}]")
        for flop in range(length):
            name = f"u_chain{chain}_flop{flop}"
            x = 2000 + (count // 300) * 1404
            y = 270 + (count % 300) * ROW_STEP_NM
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            nets.append(f"- net_{chain}_{flop} ( {previous[0]} {previous[1]} ) ( {name} SI ) + USE SIGNAL ;")
            clock_loads.append(f"( {name} CLK )")
            previous = (name, "QN")
            count += 1
        nets.append(f"- scan_out_{chain} ( {previous[0]} {previous[1]} ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
        for port, offset in (("scan_in", 0), ("scan_out", 400)):
            pins.append(f"- {port}[{chain}] + NET {port}[{chain}] + DIRECTION "
                        f"{'INPUT' if port == 'scan_in' else 'OUTPUT'} + USE SIGNAL + LAYER M5 ( -12 -144 ) ( 12 144 ) "
                        f"+ FIXED ( {5000 + chain * 1000 + offset} 144 ) N ;")
    nets.append(f"- clk ( PIN clk ) {' '.join(clock_loads)} + USE SIGNAL ;")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN jdir_bank ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH_NM} {HEIGHT_NM} ) ;"]
    lines += rows
    lines += [f"COMPONENTS {len(components)} ;"] + ["    " + line for line in components] + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + ["    " + line for line in pins] + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + ["    " + line for line in nets] + ["END NETS", "END DESIGN"]
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
