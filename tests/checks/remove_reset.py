#!/usr/bin/env python3
# ============================================================================
# remove_reset.py
# RTL copy with the reset of one register removed
# ============================================================================

import re
import shutil
import sys
from pathlib import Path

source, target, file_name, register = sys.argv[1:5]

shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = Path(target) / file_name
lines = path.read_text().splitlines(keepends=True)

# The first assignment of the register inside a reset branch goes.
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"\bif\s*\(\s*reset\b", line):
        in_reset = True
    elif in_reset and re.search(r"\bend\s+else\b", line):
        in_reset = False
    elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
        del lines[number]
        path.write_text("".join(lines))
        print(f"removed the reset of {register} in {path}")
        break
else:
    sys.exit(f"no reset of {register} in {path}")
