#!/usr/bin/env python3
# ============================================================================
# move_lane_clock.py
# Top netlist copy with one lane clocked from a register's leaf net
# ============================================================================

# The lane's clock pin is moved from its own branch of the top's tree to
# the net at a top register's clock pin. A leaf net arrives about as late
# as the top's registers, so the lane's registers then arrive one lane
# insertion after them, and its outputs as much later.

import re
import sys
from pathlib import Path

source, target, lane, register = sys.argv[1:5]

text = Path(source).read_text()
flop = re.search(r"\n\s*\w+\s+" + re.escape(register) + r"\s*\((.*?)\);", text, flags=re.S)
if not flop:
    sys.exit(f"no instance {register} in {source}")
clock = re.search(r"\.CLK\(([^)]*)\)", flop.group(1))
if not clock:
    sys.exit(f"{register} has no CLK connection")
leaf = clock.group(1).strip()

pattern = re.compile(r"(\n\s*vpu_lane\s+" + re.escape(lane) + r"\s*\(\s*\.clk\()([^)]*)(\))")
instance = pattern.search(text)
if not instance:
    sys.exit(f"no vpu_lane instance {lane} with a clk connection in {source}")
old = instance.group(2).strip()
if old == leaf:
    sys.exit(f"{lane} is already clocked from {leaf}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text[:instance.start(2)] + leaf + text[instance.end(2):])
print(f"{lane}/clk moved from {old} to {leaf}, the net at {register}/CLK")
