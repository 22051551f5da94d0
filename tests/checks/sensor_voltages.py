#!/usr/bin/env python3
# ============================================================================
# sensor_voltages.py
# Grid voltage files with a set drop at the sensor
# ============================================================================

import sys
from pathlib import Path

folder, drop_pct = Path(sys.argv[1]), float(sys.argv[2])
supply = 0.70
folder.mkdir(parents=True, exist_ok=True)

# One standard cell and the sensor's supply pins on each net, in the
# columns of the grid analysis' voltage file.
header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
drop = supply * drop_pct / 100
for net, nominal, sign in (("VDD", supply, -1), ("VSS", 0.0, 1)):
    rows = [
        f"_1000_,{net},M1,120.0,40.0,{nominal + sign * 0.002:.6f}\n",
        f"u_sensor,{net},M4,183.0,30.0,{nominal + sign * drop:.6f}\n",
    ]
    (folder / f"{net}.voltage.csv").write_text(header + "".join(rows))
print(f"sensor pins {drop_pct}% from the {supply} V supply in {folder}")
