#!/usr/bin/env python3
# ============================================================================
# design.py
# Design file of a patched copy, with paths from the project root
# ============================================================================

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as file:
    design = json.load(file)

# Files that the patches may change are read from the copy
patched = ("rtl/", "tb/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(patched) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
