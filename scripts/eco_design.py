#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root."""

import json
import sys

source, output, prefix = sys.argv[1:4]
prefix = prefix.rstrip("/") + "/"

with open(source) as handle:
    design = json.load(handle)

# Point every source, bench and document path into the copy
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {output} from {source}, paths under {prefix}")
