#!/usr/bin/env python3
# writes tests/cases/sensor_nodes/NET.voltage.csv: the sensor's own rows of sign-off's voltage files, for the sensor drop fault
import csv
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/martos_tlb/ir")
target = Path(__file__).with_suffix("")
target.mkdir(exist_ok=True)
for net in ("VDD", "VSS"):
    name = f"{net}.voltage.csv"
    with open(source / name, newline="") as stream:
        rows = list(csv.reader(stream))
    kept = [rows[0]] + [row for row in rows[1:] if row[0] == "u_sensor"]
    if len(kept) < 2:
        sys.exit(f"{source / name} has no u_sensor node")
    with open(target / name, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(kept)
    print(f"{target / name}: {len(kept) - 1} sensor nodes")
