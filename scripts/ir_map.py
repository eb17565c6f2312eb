#!/usr/bin/env python3
"""Static IR drop map of one supply net"""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

from png_writer import write_png

# Colour scale from no drop to the worst drop
SCALE = np.array([
    [48, 18, 59],
    [40, 110, 220],
    [30, 190, 160],
    [170, 220, 50],
    [250, 170, 30],
    [200, 30, 20],
], dtype=float)
NO_NODE = (70, 70, 70)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# Glyphs of 5 by 7 pixels for the scale's labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
    " ": ["00000"] * 7,
}


def fail(message):
    sys.exit(f"FAIL  {message}")


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[low + 1] * weight).round().astype(np.uint8)


def draw_text(picture, text, left, top, size):
    for index, character in enumerate(text):
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    picture[y:y + size, x:x + size] = INK


def text_width(text, size):
    return len(text) * 6 * size - size


parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="node voltages of the analysis (CSV)")
parser.add_argument("png")
parser.add_argument("--log", help="analysis log with the supply voltage (default: NET.log beside the CSV)")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so its drop is its voltage")
parser.add_argument("--width", type=int, default=1200, help="map width in pixels")
arguments = parser.parse_args()

# Read the supply voltage and the worst drop of the analysis
voltages_path = Path(arguments.voltages)
log_path = Path(arguments.log) if arguments.log else voltages_path.with_name(
    voltages_path.name.split(".")[0] + ".log")
try:
    log = log_path.read_text()
except OSError as error:
    fail(f"missing input: {error}")
supply_match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
worst_match = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", log)
if not supply_match or not worst_match:
    fail(f"no supply voltage or worst drop in {log_path}")
supply = float(supply_match.group(1))
print(f"supply {supply:.3f} V, worst drop {float(worst_match.group(1)) * 1000:.1f} mV in {log_path}")

# Read the node voltages
points = []
try:
    with open(voltages_path, newline="") as source:
        reader = csv.DictReader(source)
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {voltages_path}: {error}")
if not points:
    fail(f"no nodes in {voltages_path}")
nodes = np.array(points)
drops = nodes[:, 2] if arguments.ground else supply - nodes[:, 2]
print(f"{len(nodes)} nodes, drop {drops.min() * 1000:.1f} to {drops.max() * 1000:.1f} mV")

# Keep the worst drop in each pixel
right = nodes[:, 0].max()
top = nodes[:, 1].max()
pitch = right / arguments.width
height = int(np.ceil(top / pitch)) + 1
columns = np.minimum((nodes[:, 0] / pitch).astype(int), arguments.width - 1)
rows = height - 1 - np.minimum((nodes[:, 1] / pitch).astype(int), height - 1)
worst = np.full((height, arguments.width), -np.inf)
np.maximum.at(worst, (rows, columns), drops)

# Widen nodes that stand alone, such as a partition's supply pins, by two
# pixels into the pixels that hold no node, so that they can be seen
padded = np.pad(worst, 2, constant_values=-np.inf)
widened = np.max([padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + arguments.width]
                  for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
worst = np.where(np.isfinite(worst), worst, widened)
covered = np.isfinite(worst)
scale_top = max(drops.max(), 1e-6)

# Colour the map and the scale below it
size = 2
margin = 10
bar_height = 14
label_height = 7 * size
picture = np.empty((height + 3 * margin + bar_height + label_height, arguments.width + 2 * margin, 3), dtype=np.uint8)
picture[:] = BACKGROUND
map_area = picture[margin:margin + height, margin:margin + arguments.width]
map_area[:] = NO_NODE
map_area[covered] = colour(worst[covered] / scale_top)
bar_top = 2 * margin + height
bar_width = arguments.width // 2
picture[bar_top:bar_top + bar_height, margin:margin + bar_width] = colour(np.linspace(0.0, 1.0, bar_width))[None, :, :]
for fraction in (0.0, 0.5, 1.0):
    millivolts = scale_top * fraction * 1000
    label = f"{millivolts:.0f} mV"
    if fraction == 1.0:
        label += f" {100 * scale_top / supply:.1f} %"
    centre = margin + int(fraction * (bar_width - 1))
    left = min(max(centre - text_width(label, size) // 2, margin), picture.shape[1] - margin - text_width(label, size))
    draw_text(picture, label, left, bar_top + bar_height + margin // 2, size)
write_png(arguments.png, picture)
print(f"wrote {arguments.png}, {picture.shape[1]} x {picture.shape[0]}, "
      f"{100 * covered.mean():.0f} % of the pixels hold a node, worst {scale_top * 1000:.1f} mV")
