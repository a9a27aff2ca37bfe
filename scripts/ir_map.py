"""Draws a rail's static drop at the specified load as a PNG map with pads, SRAM outlines and a scale in mV."""
import argparse
import csv
import math
import os
import re
import sys

import numpy as np
from matplotlib import colormaps, colors, patches
from matplotlib.figure import Figure

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GENERATOR = "scripts/ir_map.py"
SUPPLY = 0.70
LOAD_SCALE = 1.25  # power virus at the specification's load
RAIL_LIMIT = 21.0  # mV, 3% of the supply
CLOCK_LIMIT = 14.0  # mV, 2% of the supply at clock buffers and gates
BIN = 1.0  # um
PAD = 16.0  # um
BUMP_LAYER = "M9"


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_voltages(path, nominal):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    xs, ys, drops, rails = [], [], [], set()
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if header != HEADER:
            fail(f"{path}: header {header} differs from {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path} line {number}: {error}")
            xs.append(x)
            ys.append(y)
            drops.append(1000 * abs(voltage - nominal))
            rails.add(row[1])
    if not drops:
        fail(f"{path} holds no voltages")
    if len(rails) != 1:
        fail(f"{path} mixes terminals {sorted(rails)}")
    return rails.pop(), np.array(xs), np.array(ys), np.array(drops)


def read_lef_size(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or not size:
        fail(f"{path} has no MACRO with a SIZE")
    return macro.group(1), (float(size.group(1)), float(size.group(2)))


def read_def(path, rail, masters):
    """Returns the die, the rail's bump pin rectangles and the placed macros, all in um."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    units, die, section, pin_text, macros = None, None, None, [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in masters:
                if "(" not in words:
                    fail(f"{path}: {words[1]} has no placement on its first line")
                place = words.index("(")
                macros.append((words[1], words[2], float(words[place + 1]), float(words[place + 2]),
                               words[place + 4]))
            elif section == "PINS":
                pin_text.extend(words)
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    die = tuple(value / units for value in die)

    # BUMP PINS
    rectangles = []
    for statement in " ".join(pin_text).split(";"):
        if not re.search(rf"\+ NET {re.escape(rail)}\b", statement):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                            r"\s+\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        for layer, left, bottom, right, top, x, y, orient in shapes:
            if layer != BUMP_LAYER:
                continue
            if orient != "N":
                fail(f"{path}: {rail} pin shape at ({x}, {y}) has orientation {orient}, only N is read")
            rectangles.append(((int(x) + int(left)) / units, (int(y) + int(bottom)) / units,
                               (int(x) + int(right)) / units, (int(y) + int(top)) / units))
    if not rectangles:
        fail(f"{path} has no {BUMP_LAYER} pin shapes on net {rail}")

    # MACROS
    placed = []
    for name, master, x, y, orient in macros:
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, master, x / units, y / units, width, height))
    found = {master for _, master, _, _, _, _ in placed}
    for master in masters:
        if master not in found:
            fail(f"{path} places no instance of {master}")
    return die, rectangles, placed


def pad_sites(rectangles, die):
    """Returns the pad centres, one per cluster of strap pieces under a pad."""
    clusters = []
    for rectangle in sorted(rectangles):
        centre = ((rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2)
        for cluster in clusters:
            if abs(cluster[0][0] - centre[0]) < PAD and abs(cluster[0][1] - centre[1]) < PAD:
                cluster[1].append(rectangle)
                break
        else:
            clusters.append((centre, [rectangle]))

    # The straps are cut to the pad in y, but the die edge or the strap end clips the pads on the border, so
    # the edge facing the die's centre is taken.
    rows = []
    for _, members in clusters:
        bottom, top = min(r[1] for r in members), max(r[3] for r in members)
        if top - bottom > PAD + 0.01:
            fail(f"pin shapes from y {bottom} to {top} are taller than one {PAD:g} um pad")
        rows.append(top - PAD / 2 if (bottom + top) / 2 < (die[1] + die[3]) / 2 else bottom + PAD / 2)
    levels = sorted({round(y, 3) for y in rows})
    if len(levels) < 2:
        fail("bump pins lie in one row, so the pad pitch cannot be found")
    pitch = min(b - a for a, b in zip(levels, levels[1:]))

    # The straps under a pad do not centre on it, so x comes from the square lattice. Every pad's strap pieces
    # bound the lattice offset, and the middle of the common range is taken.
    first = min(c[0][0] for c in clusters)
    columns = [round((centre[0] - first) / pitch) for centre, _ in clusters]
    low = max(max(r[0] for r in members) - PAD / 2 - pitch * column
              for (_, members), column in zip(clusters, columns))
    high = min(min(r[2] for r in members) + PAD / 2 - pitch * column
               for (_, members), column in zip(clusters, columns))
    if low > high:
        fail(f"bump pins do not fit {PAD:g} um pads on a square {pitch:g} um lattice")
    offset = (low + high) / 2
    return [(offset + pitch * column, y) for column, y in zip(columns, rows)], pitch


def drop_grid(xs, ys, drops, die):
    columns = math.ceil((die[2] - die[0]) / BIN)
    rows = math.ceil((die[3] - die[1]) / BIN)
    column = np.floor((xs - die[0]) / BIN).astype(int)
    row = np.floor((ys - die[1]) / BIN).astype(int)
    if column.min() < 0 or row.min() < 0 or column.max() >= columns or row.max() >= rows:
        fail("voltage file has pins outside the DEF's die area")
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)
    return np.where(np.isfinite(grid), grid, np.nan)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_file", help="sign-off voltage file of one rail (CSV)")
    parser.add_argument("nominal", type=float, help="nominal rail voltage in V (0.70 for VDD, 0.0 for VSS)")
    parser.add_argument("def_file", help="final layout (DEF)")
    parser.add_argument("label", help='run label for the title, for example "run 016"')
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every SRAM master")
    arguments = parser.parse_args()

    rail, xs, ys, drops = read_voltages(arguments.voltage_file, arguments.nominal)
    masters = dict(read_lef_size(path) for path in arguments.lef)
    die, rectangles, macros = read_def(arguments.def_file, rail, masters)
    pads, pitch = pad_sites(rectangles, die)
    grid = LOAD_SCALE * drop_grid(xs, ys, drops, die)
    worst = int(np.argmax(drops))
    worst_scaled, worst_file = LOAD_SCALE * drops[worst], drops[worst]

    # MAP
    figure = Figure(figsize=(10, 5.6), dpi=100)
    axes = figure.add_axes([0.06, 0.1, 0.745, 0.745])
    bar_axes = figure.add_axes([0.872, 0.1, 0.018, 0.76])
    palette = colormaps["turbo"].resampled(int(RAIL_LIMIT)).with_extremes(over="magenta", bad="0.82")
    norm = colors.BoundaryNorm(np.arange(0, RAIL_LIMIT + 1), palette.N)
    image = axes.imshow(grid, origin="lower", cmap=palette, norm=norm, interpolation="nearest",
                        extent=(die[0], die[0] + grid.shape[1] * BIN, die[1], die[1] + grid.shape[0] * BIN))
    axes.add_patch(patches.Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, edgecolor="black",
                                     linewidth=1.2))

    # PADS AND SRAMS
    for x, y in pads:
        axes.add_patch(patches.Rectangle((x - PAD / 2, y - PAD / 2), PAD, PAD, fill=False, edgecolor="black",
                                         linewidth=1.8))
        axes.add_patch(patches.Rectangle((x - PAD / 2, y - PAD / 2), PAD, PAD, fill=False, edgecolor="white",
                                         linewidth=0.6))
    for _, master, x, y, width, height in macros:
        axes.add_patch(patches.Rectangle((x, y), width, height, fill=False, edgecolor="black", linewidth=0.9))
        size = re.search(r"\d+x\d+$", master)
        axes.text(x + width / 2, y + height / 2, size.group(0) if size else master, rotation=90, ha="center",
                  va="center", fontsize=7)
    axes.plot(xs[worst], ys[worst], marker="X", color="red", markeredgecolor="white", markersize=10)

    axes.set_xlim(die[0] - PAD / 2, die[2] + PAD / 2)
    axes.set_ylim(die[1] - PAD / 2, die[3] + PAD / 2)
    axes.set_xticks(np.arange(0, die[2] + 1, 50))
    axes.set_yticks(np.arange(0, die[3] + 1, 50))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    title = f"{rail} static IR drop, power-virus load x{LOAD_SCALE:g}, TT {SUPPLY:.2f} V, {arguments.label}"
    axes.set_title(title, fontsize=12, pad=36)
    axes.text(0, 1.012, f"worst {worst_scaled:.2f} mV at x{LOAD_SCALE:g}, {worst_file:.2f} mV unscaled, at "
              f"({xs[worst]:.1f}, {ys[worst]:.1f}) um (red cross)\n"
              f"{len(pads)} {rail} bump pads of {PAD:g} um at {pitch:g} um pitch (black squares), grey where no "
              f"{rail} pin lies", transform=axes.transAxes, fontsize=9, va="bottom", linespacing=1.4)

    # SCALE
    bar = figure.colorbar(image, cax=bar_axes, extend="max", ticks=[0, 3, 6, 9, 12, CLOCK_LIMIT, 18, RAIL_LIMIT])
    bar.ax.set_yticklabels(["0", "3", "6", "9", "12", f"{CLOCK_LIMIT:g} clock limit", "18",
                            f"{RAIL_LIMIT:g} rail limit"])
    bar.ax.set_title("mV", fontsize=9)
    for limit, style in ((CLOCK_LIMIT, "--"), (RAIL_LIMIT, "-")):
        bar.ax.axhline(limit, color="black", linestyle=style, linewidth=1.8)
    bar.ax.axhline(worst_scaled, color="red", linewidth=1.8)
    bar.ax.text(-0.4, worst_scaled, f"worst {worst_scaled:.1f}", transform=bar.ax.get_yaxis_transform(),
                ha="right", va="center", fontsize=8, color="red")

    sources = f"{os.path.basename(arguments.voltage_file)}, {os.path.basename(arguments.def_file)}"
    figure.text(0.995, 0.005, f"generated by {GENERATOR} from {sources}", fontsize=6.5, ha="right", va="bottom",
                color="0.35")
    figure.savefig(arguments.output, metadata={"Software": GENERATOR, "Title": title, "Source": sources})
    print(f"{arguments.output}: {rail} worst {worst_scaled:.2f} mV at x{LOAD_SCALE:g} "
          f"({worst_file:.2f} mV unscaled), {len(pads)} pads, {len(macros)} SRAMs")


if __name__ == "__main__":
    main()
