#!/usr/bin/env python3
"""Copy the start design's sources with its change points kept by name through synthesis."""
import re
import sys
from pathlib import Path

# the points that the change of release 1.1 is written in
POINTS = {
    "rtl/martos_tlb.sv": [r"^  logic +purge;", r"^  logic +pid_purge;"],
    "rtl/apb_slave.sv": [r"^  logic +config_write;", r"^  logic +check_enable;", r"^  logic \[2:0\] +hold_data;"],
}

start, probe = Path(sys.argv[1]), Path(sys.argv[2])
files = ["design.json", *sorted(str(path.relative_to(start)) for pattern in
         ("rtl/*.sv", "constraints/*.sdc", "views/thermal_droop_sensor.lef", "views/thermal_droop_sensor_*.lib")
         for path in start.glob(pattern))]

for name in files:
    text = (start / name).read_text()
    for pattern in POINTS.get(name, []):
        text, count = re.subn(pattern, lambda match: "(* keep *) " + match.group(0), text, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"eco_probe: '{pattern}' is found {count} times in {name}")
    target = probe / name
    # written only when the content differs, so that the probe synthesis reruns only for a new start
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
