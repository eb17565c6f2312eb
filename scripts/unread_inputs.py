#!/usr/bin/env python3
"""Unread inputs of a sign-off configuration"""

import sys
import tomllib

path = sys.argv[1]
try:
    with open(path, "rb") as source:
        config = tomllib.load(source)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"cannot read {path}: {error}")

for allowance in config.get("allow", []):
    if allowance.get("what") == "unread_input":
        for name in allowance.get("names", []):
            print(name)
