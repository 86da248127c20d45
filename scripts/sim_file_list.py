#!/usr/bin/env python3
"""File list of a four-state simulation of motion_estimator: the kit's cell and
SRAM models, the design (RTL as design.json lists it, or a netlist) and a bench."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--swap", action="append", default=[], help="a file used for the RTL file of its name")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE")
    args = parser.parse_args()

    swaps = {os.path.basename(path): path for path in args.swap}
    design = json.load(open(os.path.join(args.root, "design.json")))
    for define in ["FUNCTIONAL"] + args.define:
        print(f"+define+{define}")
    files = [
        f"{args.kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{args.kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{args.kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    files += [f"{args.kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    if args.netlist:
        files.append(args.netlist)
    else:
        for directory in design["inc"]:
            print(f"+incdir+{os.path.join(args.root, directory)}")
        files += [swaps.pop(os.path.basename(path), os.path.join(args.root, path)) for path in design["files"]]
    files.append(os.path.join(args.root, args.bench))

    for path in files:
        print(path)
    missing = [path for path in files if not os.path.isfile(path)]
    for path in missing:
        print(f"missing {path}", file=sys.stderr)
    for name in swaps:
        print(f"{name} matches no design file", file=sys.stderr)
    return 1 if missing or swaps else 0


if __name__ == "__main__":
    sys.exit(main())
