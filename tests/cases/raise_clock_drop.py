"""Copies the sign-off's voltage files with 20 mV more drop at the first clock tree buffer of the VDD file."""
import csv
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "VSS.voltage.csv", target / "VSS.voltage.csv")
with open(source / "VDD.voltage.csv") as stream:
    rows = list(csv.reader(stream))
for row in rows[1:]:
    if row[0].startswith("clkbuf_"):
        row[5] = f"{float(row[5]) - 0.020:.6f}"
        print(f"drop raised at {row[0]}")
        break
else:
    sys.exit("no clock tree buffer in the VDD file")
with open(target / "VDD.voltage.csv", "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
