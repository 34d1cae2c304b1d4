#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# eco_design.py DESIGN_JSON COPY OUT_JSON
# Every path of the design's sources that the copy holds is pointed at the copy. The
# specification, model, constraints and flow stay the project's own.
source, copy, out = sys.argv[1:]
design = json.loads(Path(source).read_text())


def moved(paths):
    return [f"{copy}/{path}" if (Path(copy) / path).exists() else path for path in paths or []]


for key in ("files", "inc", "verilog"):
    if design.get(key) is not None:
        design[key] = moved(design[key])
bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    if bench.get(key) is not None:
        bench[key] = moved(bench[key])

Path(out).write_text(json.dumps(design, indent=2) + "\n")
