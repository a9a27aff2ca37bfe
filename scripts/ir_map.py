"""Draws a rail's static drop from the sign-off's voltage file as a PNG map, worst drop in each 1 um square."""
import csv
import struct
import sys
import zlib

voltage_file, nominal, limit_mv, out_file = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
SCALE = 3

points = []
with open(voltage_file) as stream:
    for row in csv.DictReader(stream):
        points.append((float(row["X location"]), float(row["Y location"]), 1000 * abs(float(row["Voltage"]) - nominal)))
if not points:
    sys.exit(f"{voltage_file} holds no voltages")

width = int(max(x for x, _, _ in points)) + 2
height = int(max(y for _, y, _ in points)) + 2
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x), height - 1 - int(y)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop


# Green at no drop, yellow at half the limit, red at the limit, magenta above it, grey where no pin lies.
def colour(drop):
    if drop is None:
        return (60, 60, 60)
    if drop > limit_mv:
        return (255, 0, 255)
    share = drop / limit_mv
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (2 - 2 * share)), 0)


lines = []
for row in worst:
    pixels = b"".join(bytes(colour(drop)) * SCALE for drop in row)
    lines.extend([b"\x00" + pixels] * SCALE)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
with open(out_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
                 + chunk(b"IEND", b""))
print(f"{out_file}: worst {max(drop for _, _, drop in points):.2f} mV, scale to {limit_mv} mV")
