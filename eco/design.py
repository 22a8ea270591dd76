#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the patched copy
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Writes the design description of the ECO's patched copy.")
parser.add_argument("--design", required=True, help="the released design description")
parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def patched(path):
    copy = os.path.join(arguments.root, path)
    if not os.path.isfile(copy):
        sys.exit(f"design.py: {copy} is missing from the patched copy")
    return copy


# RTL, bench and models come from the copy; the specification, the flow
# and the constraints are the release's own.
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"]) if os.path.isfile(design["model"]) else os.path.join(arguments.root, design["model"])

with open(arguments.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
