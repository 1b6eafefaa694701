import argparse
import csv
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--folder", required=True, help="folder holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct sets the full colour scale")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--boxes", help="outlines of the placed blocks: name, master, orientation, x0 y0 x1 y1 in um")
parser.add_argument("--inner-master", help="block whose own drop is drawn inside its outlines")
parser.add_argument("--inner-folder", help="that block's VDD.voltage.csv and VSS.voltage.csv, in its own frame")
parser.add_argument("--inner-limits", help="that block's limits file")
parser.add_argument("output")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {arguments.name}: {message}")
    sys.exit(1)


def read_drops(path, nominal):
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open(newline="") as source:
        rows = csv.reader(source)
        header = [field.strip().lower() for field in next(rows, [])]
        try:
            columns = [header.index(field) for field in ("x location", "y location", "voltage")]
        except ValueError:
            fail(f"{path} has no X location, Y location and Voltage columns")
        instance = header.index("instance") if "instance" in header else None
        points = []
        names = []
        for number, row in enumerate(rows, start=2):
            try:
                x, y, voltage = (float(row[column]) for column in columns)
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not a node: {','.join(row)}")
            points.append((x, y, abs(nominal - voltage)))
            names.append(row[instance] if instance is not None else "")
    if not points:
        fail(f"{path} holds no node")
    return np.array(points), names


def limit(path):
    try:
        return tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {path}: {error}")


def read_nets(folder):
    return {net: read_drops(Path(folder) / f"{net}.voltage.csv", nominal)
            for net, nominal in (("VDD", arguments.supply), ("VSS", 0.0))}


# With an inner block, its own drop is added to the level's drop at its supply pins, and the scale
# is the two levels' limits together.
limit_pct = limit(arguments.limits)
inner = None
if arguments.inner_master:
    if not (arguments.inner_folder and arguments.inner_limits and arguments.boxes):
        fail("an inner block needs its folder, its limits and the outlines")
    limit_pct += limit(arguments.inner_limits)
    inner = read_nets(arguments.inner_folder)
limit_volts = limit_pct / 100 * arguments.supply
drops = read_nets(arguments.folder)

boxes = {}
if arguments.boxes:
    if not Path(arguments.boxes).is_file():
        fail(f"{arguments.boxes} does not exist")
    for line in Path(arguments.boxes).read_text().splitlines():
        name, master, orientation, *corners = line.split()
        boxes[name] = (master, orientation, *map(float, corners))

# one image row a bin, each bin the worst node in it; empty bins take the nearest filled one
every = np.vstack([points for points, _ in drops.values()])
corners = np.array([box[2:] for box in boxes.values()]).reshape(-1, 4)
left = min(every[:, 0].min(), corners[:, 0].min(initial=np.inf))
bottom = min(every[:, 1].min(), corners[:, 1].min(initial=np.inf))
extent_x = max(max(every[:, 0].max(), corners[:, 2].max(initial=-np.inf)) - left, 1e-3)
extent_y = max(max(every[:, 1].max(), corners[:, 3].max(initial=-np.inf)) - bottom, 1e-3)
columns = arguments.width
rows = max(8, int(round(columns * extent_y / extent_x)))


def bins(x, y):
    column = np.clip((np.asarray(x) - left) / extent_x * columns, 0, columns - 1).astype(int)
    row = np.clip((np.asarray(y) - bottom) / extent_y * rows, 0, rows - 1).astype(int)
    return row, column


def fill(grid):
    height, width = grid.shape
    while np.isnan(grid).any():
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dr:height + 1 + dr, 1 + dc:width + 1 + dc]
                               for dr in (-1, 0, 1) for dc in (-1, 0, 1)])
        filled = np.where(np.isnan(neighbours), -np.inf, neighbours).max(axis=0)
        if not np.isfinite(filled).any():
            break
        grid = np.where(np.isnan(grid) & np.isfinite(filled), filled, grid)
    return grid


def raster(net):
    points, names = drops[net]
    grid = np.full((rows, columns), np.nan)
    for (x, y, drop), name in zip(points, names):
        if name not in boxes:
            continue
        master, orientation, x0, y0, x1, y1 = boxes[name]
        (r0, r1), (c0, c1) = bins([x0, x1], [y0, y1])
        if inner is None or master != arguments.inner_master:
            grid[r0:r1 + 1, c0:c1 + 1] = drop
            continue
        # the block's own drop, mirrored as it is placed
        own = inner[net][0]
        inside_x = x1 - own[:, 0] if orientation in ("MY", "R180") else x0 + own[:, 0]
        inside_y = y1 - own[:, 1] if orientation in ("MX", "R180") else y0 + own[:, 1]
        part = np.full((r1 - r0 + 1, c1 - c0 + 1), np.nan)
        row, column = bins(inside_x, inside_y)
        for r, c, value in zip(row - r0, column - c0, own[:, 2] + drop):
            if np.isnan(part[r, c]) or value > part[r, c]:
                part[r, c] = value
        grid[r0:r1 + 1, c0:c1 + 1] = fill(part)
    row, column = bins(points[:, 0], points[:, 1])
    for r, c, drop, name in zip(row, column, points[:, 2], names):
        if name not in boxes and (np.isnan(grid[r, c]) or drop > grid[r, c]):
            grid[r, c] = drop
    return fill(grid)[::-1]


# blue at no drop, through green and yellow, to red at the limit and above
stops = np.array([[0, 0, 160], [0, 170, 200], [40, 190, 60], [240, 220, 0], [220, 30, 20]], dtype=float)


def colour(values):
    position = np.clip(values / scale, 0, 1) * (len(stops) - 1)
    lower = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - lower)[..., None]
    return (stops[lower] * (1 - fraction) + stops[lower + 1] * fraction).astype(np.uint8)


# red stands for the limit, or for the worst drop where that is higher
maps = {net: raster(net) for net in drops}
scale = max(limit_volts, *(np.nanmax(values) for values in maps.values()))
gap = np.full((4, columns, 3), 255, dtype=np.uint8)
bar = colour(np.tile(np.linspace(0, scale, columns), (10, 1)))
picture = np.vstack([colour(maps["VDD"]), gap, colour(maps["VSS"]), gap, bar])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


height, width, _ = picture.shape
raw = b"".join(b"\x00" + picture[line].tobytes() for line in range(height))
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

for net, values in maps.items():
    print(f"FIGURE {arguments.name}_{net}_worst_mv {1e3 * np.nanmax(values):.3f}")
print(f"{arguments.output}: VDD above VSS, {width} x {height} pixels, {extent_x:.0f} x {extent_y:.0f} um, "
      f"colour scale 0 to {1e3 * scale:.1f} mV (limit {1e3 * limit_volts:.1f} mV, {limit_pct:.2f}% of {arguments.supply} V)")
print(f"PASS {arguments.name}: map written")
