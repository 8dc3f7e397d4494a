#!/usr/bin/env python3
# writes tests/cases/sensor_nodes/NET.voltage.csv: the sensor's own rows of sign-off's voltage files, for the sensor drop fault
import csv
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/martos_tlb/ir")
target = Path(__file__).with_suffix("")
target.mkdir(exist_ok=True)
for net in ("VDD", "VSS"):
    with open(source / f"{net}.voltage.csv", newline="") as stream:
        rows = list(csv.reader(stream))
    kept = [rows[0]] + [row for row in rows[1:] if row[0] == "u_sensor"]
    if len(kept) < 2:
        sys.exit(f"{source / f'{net}.voltage.csv'} has no u_sensor node")
    with open(target / f"{net}.voltage.csv", "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(kept)
    print(f"{target / f'{net}.voltage.csv'}: {len(kept) - 1} sensor nodes")
