#!/usr/bin/env python3
"""Writes the simulation models of the kit's LVT and SLVT cells, renamed from its RVT models, for simulations of
RTL that instantiates kit cells (the clock gate wrapper)."""

import os
import sys
from pathlib import Path

from scan_bench import write_models

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUT.v")
out = Path(sys.argv[1])
out.parent.mkdir(parents=True, exist_ok=True)
write_models(out, Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell")
print(f"cell_models: {out}")
