#!/usr/bin/env python3
"""Small palette PNG of a layout picture"""

import argparse

import klayout.lay as lay
import numpy as np

from png_writer import write_png

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("width", type=int)
parser.add_argument("--colours", type=int, default=64)
parser.add_argument("--stretch", action="store_true", help="brighten the picture until its brightest pixels are white")
arguments = parser.parse_args()
source, target, width, colours = arguments.source, arguments.target, arguments.width, arguments.colours

# Read the picture as 32-bit pixels, after a header of width and height
picture = lay.PixelBuffer.read_png(source)
values = np.frombuffer(picture.to_bytes(), dtype="<u4")[2:].reshape(picture.height(), picture.width())
rgb = np.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=-1).astype(float)

# Average the pixels that fall into each pixel of the narrower picture
if rgb.shape[1] > width:
    height = round(rgb.shape[0] * width / rgb.shape[1])
    columns = np.linspace(0, rgb.shape[1], width + 1).astype(int)[:-1]
    rows = np.linspace(0, rgb.shape[0], height + 1).astype(int)[:-1]
    sums = np.add.reduceat(np.add.reduceat(rgb, rows, axis=0), columns, axis=1)
    counts = np.outer(np.diff(np.append(rows, rgb.shape[0])), np.diff(np.append(columns, rgb.shape[1])))
    rgb = sums / counts[..., None]

# Brighten cells that shrank to a fraction of a pixel each
if arguments.stretch:
    brightest = np.percentile(rgb.max(axis=2), 99.5)
    rgb = rgb * min(255.0 / max(brightest, 1.0), 8.0)
rgb = rgb.clip(0, 255).round().astype(np.uint8)

# Pick the palette by a few rounds of k-means over the distinct colours,
# starting from the commonest colours of a coarser copy
pixels = rgb.reshape(-1, 3)
distinct, inverse, counts = np.unique(pixels, axis=0, return_inverse=True, return_counts=True)
inverse = inverse.reshape(-1)
if len(distinct) <= colours:
    palette = distinct
    indices = inverse
else:
    coarse, coarse_counts = np.unique(distinct >> 3, axis=0, return_counts=True)
    palette = (coarse[np.argsort(-coarse_counts)[:colours]].astype(float) * 8 + 4)
    weights = counts.astype(float)
    for _ in range(6):
        distances = ((distinct[:, None, :].astype(float) - palette[None, :, :]) ** 2).sum(axis=2)
        nearest = distances.argmin(axis=1)
        for index in range(len(palette)):
            members = nearest == index
            if members.any():
                palette[index] = np.average(distinct[members], axis=0, weights=weights[members])
    indices = nearest[inverse]
    palette = palette.round().astype(np.uint8)

write_png(target, indices.reshape(rgb.shape[:2]).astype(np.uint8), palette)
print(f"wrote {target}, {rgb.shape[1]} x {rgb.shape[0]}, {len(palette)} colours")
