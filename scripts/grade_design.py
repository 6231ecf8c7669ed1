#!/usr/bin/env python3
"""Writes the design file of a derived release: a design.json with clk_core at 800 ps and the release's own flow
settings and functional SDC. --prefix gives the folder of a patched copy of the sources, which the paths then name
from the project's root, and --add-file names a source file that the copy adds."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--config", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--period", type=float, default=0.8)
parser.add_argument("--prefix")
parser.add_argument("--add-file", action="append", default=[])
args = parser.parse_args()

design = json.load(open(args.source))
design["files"] = args.add_file + design["files"]
if args.prefix:
    design["files"] = [f"{args.prefix}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{args.prefix}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{args.prefix}/{design['model']}"
clock = [clock for clock in design["clocks"] if clock["port"] == "clk_core"][0]
clock["period_ns"] = clock["target_ns"] = args.period
design["flow"] = {"config": args.config, "sdc": [args.sdc]}
json.dump(design, open(args.target, "w"), indent=2)
