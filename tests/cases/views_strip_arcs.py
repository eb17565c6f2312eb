#!/usr/bin/env python3
"""Liberty copy without timing groups"""

import re
import sys

source, result = sys.argv[1:3]
text = open(source).read()

# Drop every timing group with all that it holds
kept = []
position = 0
removed = 0
for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    kept.append(text[position:match.start()])
    position = end
    removed += 1
kept.append(text[position:])
open(result, "w").write("".join(kept))
print(f"wrote {result} without its {removed} timing groups")
