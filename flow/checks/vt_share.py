#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, instance_counts, read_verilog  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro or black-box master, repeatable")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share of cells, percent")
    args = parser.parse_args()

    counts = instance_counts(read_verilog(args.netlist), args.top)
    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    unknown = []
    for master, count in sorted(counts.items()):
        if master in args.macro:
            macros += count
        elif PHYSICAL.match(master):
            physical += count
        elif KIT_CELL.match(master):
            flavours[FLAVOURS[KIT_CELL.match(master).group(1)]] += count
        else:
            unknown.append(f"{master} ({count})")

    # Fillers and taps carry no logic and are left out, as the flow's own reports do.
    total = sum(flavours.values())
    print(f"{args.top}: {total} cells, {macros} macros, {physical} fillers and taps left out")
    for flavour, count in flavours.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{flavour:<5} {count:>8} {share:6.2f} %")
    if unknown:
        print(f"FAIL cells of no known flavour: {', '.join(unknown)}")
        return 1
    if total == 0:
        print("FAIL no cells counted")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f} % is above {args.limit:.0f} %")
        return 1
    print(f"PASS SLVT share {share:.2f} %, limit {args.limit:.0f} %")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
