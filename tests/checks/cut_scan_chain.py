#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py
# Netlist copy with one scan chain cut
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
position = int(sys.argv[3]) if len(sys.argv) > 3 else 100

text = Path(source).read_text()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
if len(flops) <= position:
    sys.exit(f"only {len(flops)} scan flops in {source}")

# Tie the scan input of one flop low, so the chain upstream of it ends on
# a net that no scan input reads.
flop = flops[position]
connections = flop.group(2)
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", connections, count=1)
if cut == connections:
    sys.exit(f"{flop.group(1)} has no SI connection")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:flop.start(2)] + cut + text[flop.end(2):])
print(f"cut the scan input of {flop.group(1)}")
