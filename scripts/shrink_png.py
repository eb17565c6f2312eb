#!/usr/bin/python3
"""Reduce a layout picture to a small palette PNG of a given width."""

import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
picture = Image.open(source).convert("RGB")
if picture.width > width:
    picture = picture.resize((width, round(picture.height * width / picture.width)), Image.LANCZOS)
picture.quantize(colors=32).save(target, optimize=True)
print(f"wrote {target}, {picture.width} x {picture.height}")
