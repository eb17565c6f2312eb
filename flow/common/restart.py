#!/usr/bin/env python3
"""Layout restart by settings content"""

import argparse
import hashlib
import json
import os
import re
import sys

# Stages in flow order: the results that start each one, and the
# variables that it is the first to read. Every other variable, the
# floorplan's own among them, counts for the floorplan.
STAGES = [
    ("floorplan", ["1_synth.odb", "2_1_floorplan.odb"], []),
    ("place", ["3_1_place_gp_skip_io.odb"], [
        "PLACE_DENSITY", "PLACE_DENSITY_LB_ADDON", "GPL_TIMING_DRIVEN", "GPL_ROUTABILITY_DRIVEN",
        "GLOBAL_PLACEMENT_ARGS", "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT", "CELL_PAD_IN_SITES_DETAIL_PLACEMENT",
        "PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_IO_PLACEMENT_TCL",
        "POST_IO_PLACEMENT_TCL", "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL", "PRE_RESIZE_TCL",
        "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL", "DONT_BUFFER_PORTS",
        "BUFFER_PORTS_ARGS", "PORT_BUFFER_CELL", "SCAN_CHAINS", "SCAN_END_LOCKUP"]),
    ("cts", ["4_1_cts.odb"], [
        "CTS_ARGS", "CTS_BUF_LIST", "CTS_BUF_DISTANCE", "CTS_CLUSTER_SIZE", "CTS_CLUSTER_DIAMETER",
        "CTS_LIB_NAME", "PRE_CTS_TCL", "POST_CTS_TCL", "SKIP_CTS_REPAIR_TIMING", "HOLD_SLACK_MARGIN",
        "SETUP_SLACK_MARGIN", "TNS_END_PERCENT", "SKIP_LAST_GASP", "SKIP_PIN_SWAP", "SKIP_GATE_CLONING",
        "CLOCK_TREE_BUFFERS", "CLOCK_TREE_SKEW", "CLOCK_TREE_SLEW", "CLOCK_DETACH_MACROS",
        "LAYOUT_SDC_FILE"]),
    ("grt", ["5_1_grt.odb"], [
        "GLOBAL_ROUTE_ARGS", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "SKIP_INCREMENTAL_REPAIR",
        "SKIP_ANTENNA_REPAIR", "MAX_REPAIR_ANTENNAS_ITER_GRT", "RECOVER_POWER", "ROUTE_SETUP_MARGIN"]),
    ("route", ["5_2_route.odb"], [
        "DETAILED_ROUTE_ARGS", "DETAILED_ROUTE_END_ITERATION", "PRE_DETAIL_ROUTE_TCL",
        "POST_DETAIL_ROUTE_TCL", "SKIP_ANTENNA_REPAIR_POST_DRT", "MAX_REPAIR_ANTENNAS_ITER_DRT",
        "OR_SEED"]),
    ("fill", ["5_3_fillcell.odb"], ["FILL_CELLS", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL", "ECO_HOLD_MARGIN",
                                    "ECO_SETUP_MARGIN"]),
    ("final", ["6_1_fill.odb"], [
        "PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL", "PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL",
        "PWR_NETS_VOLTAGES", "GND_NETS_VOLTAGES"]),
    ("gds", ["6_1_merged.gds"], ["ADDITIONAL_GDS", "GDS_ALLOW_EMPTY", "GDS_FILES", "GDSOAS_FILES",
                                 "ADDITIONAL_GDSOAS"]),
]

# Paths and names of the run and the make include's own settings, which
# say nothing of the layout
IGNORED = re.compile(r"^(PNR_THREADS|PNR_IMAGE_\w+|RESULTS_\w+|RUN_\w+|\w+_IS_VALID|LOG_DIR|OBJECTS_DIR|REPORTS_DIR|RESULTS_DIR|"
                     r"WORK_HOME|FLOW_HOME|DESIGN_CONFIG|GDS_FINAL_FILE|GDS_MERGED_FILE|"
                     r"YOSYS_DEPENDENCIES|TIME_\w+|UNSET_\w+|ISSUE_\w+|COMMAND_LINE_ARGS|OPENROAD_ARGS|NUM_CORES)$")


def read_variables(path):
    variables = {}
    for line in open(path):
        match = re.match(r'^export (\w+)="(.*)"$', line.rstrip("\n"))
        if match and not IGNORED.match(match.group(1)):
            variables[match.group(1)] = match.group(2)
    return variables


def stage_inputs(variables, roots, extras):
    """Return each stage's inputs: variables with their values, files with their hashes"""
    owner = {name: stage for stage, _, names in STAGES for name in names}
    inputs = {stage: {} for stage, _, _ in STAGES}
    for name in sorted(variables):
        value = variables[name]
        found = inputs[owner.get(name, "floorplan")]
        found[name] = value

        # Hash the project's own files that a setting names
        for token in value.split():
            path = os.path.realpath(token)
            if token.startswith("/") and any(path.startswith(root) for root in roots):
                found[token] = file_hash(path)
    for stage, path in extras:
        inputs[stage][path] = file_hash(path)
    return inputs


def file_hash(path):
    if not os.path.isfile(path):
        return "missing"
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Remove the results of the first stage whose settings changed")
    parser.add_argument("variables", help="the flow's vars.sh")
    parser.add_argument("results", help="results folder of the level")
    parser.add_argument("root", help="project folder; files below it are hashed by content")
    parser.add_argument("--extra", action="append", default=[], metavar="STAGE=FILE",
                        help="a file that a stage's hook sources")
    args = parser.parse_args()

    roots = sorted({os.path.realpath(args.root) + os.sep,
                    os.path.realpath(os.path.join(args.root, "build")) + os.sep})
    extras = [item.split("=", 1) for item in args.extra]
    inputs = stage_inputs(read_variables(args.variables), roots, extras)

    # Compare with the inputs of the last run. Results without that record
    # are from an older make include and start again from the floorplan.
    record = os.path.join(args.results, "stages.json")
    old = None
    if os.path.exists(record):
        old = json.load(open(record))
    elif any(name.endswith(".odb") for name in os.listdir(args.results)):
        old = {}

    if old is not None:
        for stage, results, _ in STAGES:
            before = old.get(stage, {})
            now = inputs[stage]
            changed = sorted(key for key in set(before) | set(now) if before.get(key) != now.get(key))
            if changed:
                print(f"settings of {stage} changed ({', '.join(os.path.basename(key) for key in changed[:6])}): "
                      f"restart at {stage}")
                for name in results:
                    path = os.path.join(args.results, name)
                    if os.path.exists(path):
                        os.remove(path)
                break
    with open(record, "w") as file:
        json.dump(inputs, file, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
