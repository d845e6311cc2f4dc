#!/usr/bin/env python3
"""Design description of a patched copy of the sources: file paths into the copy, one clock's period and the constraints."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--sdc", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

design["files"] = [f"{args.source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{args.source}/{name}" if name.startswith("tb/") else name
                            for name in design["bench"]["files"]]

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"clock {args.clock} appears {len(clocks)} times in {args.design}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period
design["flow"]["sdc"] = args.sdc

with open(args.out + ".new", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(args.out + ".new", args.out)
