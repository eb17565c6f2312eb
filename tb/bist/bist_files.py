#!/usr/bin/env python3
# Memory BIST testbench file list

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scan"))
import scan_bench  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "bist", "olivine_rm_bist_tb.sv")

# Read data outputs of the macro models, by model
MACRO_OUTPUTS = {"fakeram_256x64.v": "rd_out", "fakeregfile_128x64.v": "rdata_out"}


def write_macro_models(folder):
    """Copies of the macro models whose read data follows the clock by the
    flops' output delay. The clock tree has no delay in this simulation, and a
    macro on a shorter branch than the flop that takes its data could hand
    over the new word at the same edge."""
    files = []
    for name, output in MACRO_OUTPUTS.items():
        text = open(os.path.join(ROOT, "tb", "models", name)).read()
        text, count = re.subn(rf"^(\s*){output} <= ", rf"\1{output} <= #({scan_bench.OUTPUT_DELAY_NS}) ",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"FAIL expected one assignment of {output} in {name}, found {count}")
        target = os.path.join(os.path.abspath(folder), name)
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the file list of the memory BIST run on the final netlists.")
    parser.add_argument("--netlist", required=True, help="netlist of olivine_rm")
    parser.add_argument("--partition", required=True, help="netlist of rm_part")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder for the models and the file list")
    args = parser.parse_args()

    # Check the netlists
    for label, path, module in (("top", args.netlist, "olivine_rm"), ("partition", args.partition, "rm_part")):
        if not os.path.isfile(path):
            sys.exit(f"FAIL no {label} netlist {path}")
        with open(path) as handle:
            if not any(re.match(rf"module {module}\b", line) for line in handle):
                sys.exit(f"FAIL {path} has no module {module}")

    # Write the models and the list
    models = os.path.join(args.out, "models")
    files = scan_bench.write_models(args.platform, models)
    files += write_macro_models(models)
    files += [os.path.abspath(args.partition), os.path.abspath(args.netlist), BENCH]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"wrote {os.path.join(args.out, 'files.f')}: {len(files)} files")


if __name__ == "__main__":
    main()
