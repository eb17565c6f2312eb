#!/usr/bin/env python3
"""Bad layouts for the floorplan check, made from a good DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to start from")
    parser.add_argument("result", help="DEF to write")
    parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "UM"), help="move an instance east by UM")
    parser.add_argument("--keep", type=int, metavar="N", help="keep one standard cell in N")
    args = parser.parse_args()

    text = open(args.source).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    head, section, tail = re.split(r"(?<=\n)(COMPONENTS \d+ ;.*?END COMPONENTS)", text, maxsplit=1, flags=re.S)
    statements = section.split(";")

    # Move one instance
    if args.move:
        name, distance = args.move
        place = re.compile(r"(\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)")
        shift = round(float(distance) * units)
        moved = 0
        for index, statement in enumerate(statements):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == name:
                statements[index] = place.sub(lambda m: m.group(1) + str(int(m.group(2)) + shift), statement, 1)
                moved += 1
        if moved != 1:
            print(f"{name} found {moved} times in {args.source}")
            return 1
        print(f"moved {name} by {distance} um")

    # Leave out standard cells
    if args.keep:
        count = 0
        kept = []
        for statement in statements:
            if re.search(r"-\s+\S+\s+\S+_ASAP7_75t_", statement):
                count += 1
                if count % args.keep:
                    continue
            kept.append(statement)
        statements = kept
        print(f"kept {count // args.keep} of {count} standard cells")

    open(args.result, "w").write(head + ";".join(statements) + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
