#!/usr/bin/env python3
"""Account for the buffers and inverters of a layout, stage by stage"""
import argparse
import collections
import hashlib
import os
import re
import sys

# Master types by name; a block master is a macro whatever its name
MASTER_TYPES = [
    ("buffer", r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)"),
    ("inverter", r"(INVx(\d+|p33|p67)|CKINVDCx[0-9p]+)_ASAP7_75t_(R|L|SL)"),
    ("flop", r"(DFF\w+|SDF[HL]x\d|ASYNC_DFF\w+)_ASAP7_75t_(R|L|SL)"),
    ("latch", r"D[HL]Lx\d_ASAP7_75t_(R|L|SL)"),
    ("clock gate", r"ICGx\w+_ASAP7_75t_(R|L|SL)"),
    ("tie", r"TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)"),
    ("tap", r"TAPCELL(_WITH_FILLER)?_ASAP7_75t_(R|L|SL)"),
    ("filler", r"(FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_(R|L|SL)"),
    ("logic", r"(A2O1A1O1I|A2O1A1I|O2A1O1I|AND\d|NAND\d|OR\d|NOR\d|XOR\d|XNOR\d|AOI?\d+|OAI?\d+|MAJI?|FA|HA)"
              r"x\w+_ASAP7_75t_(R|L|SL)"),
]
REPEATERS = ("buffer", "inverter")

# Cause of an added repeater by its name, as the resizer and the hooks name
# them. Rebuffering in placement serves the limits; later, setup.
CAUSE_NAMES = [
    ("ports", r"(input|output)\d+|output_buffer\d*"),
    ("scan swap", r".*_d_inv"),
    ("hold", r"hold\d+"),
    ("slew", r"load_slew\d+|slew\d+"),
    ("capacitance", r"max_cap\d+|cap\d+"),
    ("fanout", r"fanout\d+|split_fanout\d+"),
    ("long wire", r"wire\d+|max_length\d+|max_wire\d+"),
    ("clock tree", r"clkbuf_.*|clkload\d+|clk_.*|delaybuf_.*|cts_.*"),
    ("setup", r"rebuffer\d+|split\d+|remap\d+|clone\d+|gate_clone\d+"),
]
ALWAYS_SHOWN = ("slew", "capacitance", "fanout", "long wire", "setup", "hold", "clock tree")
CAUSES = ["synthesis", "ports", "scan swap", "placement limits", "slew", "capacitance", "fanout", "long wire",
          "clock tree", "setup", "hold", "other"]

CAUSE_GROUPS = {"placement limits": "limits in placement", "slew": "limits after", "capacitance": "limits after",
                "fanout": "limits after", "long wire": "limits after"}
GROUP_ORDER = ["ports", "scan swap", "limits in placement", "limits after", "setup", "hold", "clock tree", "other"]
GROUP_LABELS = {"ports": "ports", "scan swap": "scan", "limits in placement": "placement", "limits after": "limits",
                "setup": "setup", "hold": "hold", "clock tree": "clock", "other": "other"}

CLASSES = ["command A data", "command A control", "command B data", "command B control",
           "response A data", "response A control", "response B data", "response B control",
           "partition requests", "issue groups", "partition responses", "events and wake-ups", "register port and TAP",
           "scan", "resets and test", "clock", "other top logic", "new cells"]

# Ports and partition pins by name, then drivers by their place in the
# hierarchy
PORT_CLASSES = [
    (r"clk|reg_clk|tck", "clock"),
    (r"cmda_data.*", "command A data"), (r"cmda_.*", "command A control"),
    (r"cmdb_data.*", "command B data"), (r"cmdb_.*", "command B control"),
    (r"rspa_data.*", "response A data"), (r"rspa_.*", "response A control"),
    (r"rspb_data.*", "response B data"), (r"rspb_.*", "response B control"),
    (r"wake.*", "events and wake-ups"),
    (r"reg_.*|tms|tdi|tdo|trst_n", "register port and TAP"),
    (r"scan_.*", "scan"),
    (r"rst_n", "resets and test"),
]
PIN_CLASSES = [
    (r"clk", "clock"),
    (r"req_.*", "partition requests"),
    (r"rsp_.*", "partition responses"),
    (r"evt_.*", "events and wake-ups"),
    (r"scan_.*", "scan"),
    (r"rst|bist_.*|test_mode", "resets and test"),
]
# A port register holds its fields in bits 23 to 0 and the data above
# them; a response register holds the data in bits 511 to 0 and the fields
# above them
DRIVER_CLASSES = [
    (r"u_cmd([ab])\.u_(head|spare)\.q\[(\d+)\].*", lambda side, group, bit: f"command {side.upper()} "
     + ("data" if int(bit) >= 24 else "control")),
    (r"u_cmd([ab])\..*", lambda side: f"command {side.upper()} control"),
    (r"u_rsp([ab])\.g_\w+\.u_(out|hold)\.q\[(\d+)\].*", lambda side, group, bit: f"response {side.upper()} "
     + ("data" if int(bit) < 512 else "control")),
    (r"u_rsp([ab])\..*", lambda side: f"response {side.upper()} control"),
    (r"g_issue.*", lambda: "issue groups"),
    (r"u_wait\..*", lambda: "events and wake-ups"),
    (r"u_reg\..*|u_tap\..*|r_rsp_held.*", lambda: "register port and TAP"),
    (r"u_ctrl\..*", lambda: "resets and test"),
    (r"scan_lockup.*", lambda: "scan"),
]
ANONYMOUS = re.compile(r"_\d+_")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL  {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


class Stage:
    def __init__(self, path, places=False):
        self.name = os.path.basename(path).rsplit(".", 1)[0]
        self.database = None
        self.masters = {}
        self.cells = {}
        self.boxes = {}
        self.clock = set()
        self.nets = {}
        self.lengths = {}
        self.wires = "none"
        ended = None
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "cell":
                    self.cells[fields[1]] = fields[2]
                    if fields[3] == "1":
                        self.clock.add(fields[1])
                    if places and fields[4] != "-":
                        self.boxes[fields[1]] = tuple(float(value) for value in fields[4:8])
                elif kind == "net":
                    drivers = [pin[1:] for pin in fields[3:] if pin[0] == ">"]
                    loads = [pin[1:] for pin in fields[3:] if pin[0] == "<"]
                    self.nets[fields[1]] = (fields[2], drivers, loads)
                elif kind == "length":
                    self.lengths[fields[1]] = {layer: float(value) for layer, value in
                                               (item.split("=") for item in fields[2:])}
                elif kind == "master":
                    self.masters[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                elif kind == "stage":
                    self.wires = fields[3]
                    self.database = fields[4]
                elif kind == "end":
                    ended = [int(value) for value in fields[1:3]]
        if ended is None or ended != [len(self.cells), len(self.nets)]:
            fail(f"{path}: dump cut short or miscounted")
        kinds = {master: master_type(master, self.masters) for master in self.masters}
        for master in set(self.cells.values()) - set(kinds):
            kinds[master] = master_type(master, self.masters)
        self.types = {cell: kinds[master] for cell, master in self.cells.items()}
        self.kinds = {cell: ("clock" if cell in self.clock else kind) for cell, kind in self.types.items()
                      if kind in REPEATERS}

    def type_of(self, cell):
        return self.types[cell]

    def repeaters(self):
        return self.kinds

    def cell_count(self):
        return sum(1 for kind in self.types.values() if kind not in ("filler", "macro"))


TYPE_CACHE = {}


def master_type(master, masters):
    if master not in TYPE_CACHE:
        found = None
        if masters.get(master, ("",))[0] == "BLOCK":
            found = "macro"
        for name, pattern in MASTER_TYPES:
            if found is None and re.fullmatch(pattern, master):
                found = name
        if found is None:
            fail(f"unknown master type {master}")
            found = "unknown"
        elif found in REPEATERS and masters.get(master, ("", 1, 1))[1:] != (1, 1):
            fail(f"{master} is named as a {found} but has not one input and one output")
        TYPE_CACHE[master] = found
    return TYPE_CACHE[master]


def cause_of(cell, stage):
    for cause, pattern in CAUSE_NAMES:
        if re.fullmatch(pattern, cell):
            if cause == "setup" and stage.startswith("3_"):
                return "placement limits"
            return cause
    return "other"


def table(rows, header, widths, align=None):
    align = align or "l" + "r" * (len(widths) - 1)

    def line(values):
        return "  ".join(f"{value:<{width}}" if side == "l" else f"{value:>{width}}"
                         for value, width, side in zip(values, widths, align)).rstrip()

    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:,.0f}"


# By stage

def stage_rows(stages, report):
    rows = []
    history = []
    previous = None
    for stage in stages:
        repeaters = stage.repeaters()
        counts = collections.Counter(repeaters.values())
        cells = stage.cell_count()
        row = [stage.name, number(cells), number(counts["buffer"]), number(counts["inverter"]),
               number(counts["clock"])]
        if previous is None:
            rows.append(row + [""] * 8)
            previous = (stage, repeaters)
            continue
        before, old = previous
        added = {cell: kind for cell, kind in repeaters.items() if cell not in old}
        removed = {cell: kind for cell, kind in old.items() if cell not in repeaters}
        resized = sum(1 for cell in repeaters if cell in old and stage.cells[cell] != before.cells[cell])
        moved = collections.Counter((old[cell], kind) for cell, kind in repeaters.items()
                                    if cell in old and old[cell] != kind)
        retyped = sum(1 for cell in added if cell in before.cells) + sum(1 for cell in removed if cell in stage.cells)
        plus = collections.Counter(added.values())
        minus = collections.Counter(removed.values())

        # Hold the adds and removals to the change of each count
        old_counts = collections.Counter(old.values())
        for kind in ("buffer", "inverter", "clock"):
            shift = sum(value for (start, end), value in moved.items() if end == kind) \
                - sum(value for (start, end), value in moved.items() if start == kind)
            if counts[kind] - old_counts[kind] != plus[kind] - minus[kind] + shift:
                fail(f"{stage.name}: {kind}s changed by {counts[kind] - old_counts[kind]}, "
                     f"but {plus[kind]} added, {minus[kind]} removed and {shift} changed kind")
        if len(repeaters) - len(old) != len(added) - len(removed):
            fail(f"{stage.name}: repeaters changed by {len(repeaters) - len(old)}, "
                 f"but {len(added)} added and {len(removed)} removed")
        check = "ok" if not moved and not retyped else \
            f"ok, {sum(moved.values())} changed kind, {retyped} retyped"
        rows.append(row + [number(plus["buffer"]), number(minus["buffer"]), number(plus["inverter"]),
                           number(minus["inverter"]), number(plus["clock"]), number(minus["clock"]),
                           number(resized), check])
        history.append((stage, before, added, removed))
        previous = (stage, repeaters)

    report.append("By stage")
    report.append("")
    report.append("Counts in each stage database; + and - are cells added and removed against the stage before.")
    report.append("A resized cell keeps its name and is not counted as added. Fillers and macros are not cells here.")
    report.append("")
    report += table(rows, ["stage", "cells", "buffers", "inverters", "clock", "buf+", "buf-", "inv+", "inv-",
                           "clock+", "clock-", "resized", "check"],
                    [22, 7, 7, 9, 6, 6, 6, 6, 6, 6, 6, 7, 5], "l" + "r" * 11 + "l")
    report.append("")
    return history


# By cause

def cause_rows(history, stages, report):
    final = stages[-1].repeaters()
    added_by = collections.defaultdict(collections.Counter)
    removed_by = collections.defaultdict(collections.Counter)
    origin = {cell: ("synthesis", stages[0].name) for cell in stages[0].repeaters()}
    origins = {stages[0].name: dict(origin)}
    columns = []
    for stage, before, added, removed in history:
        for cell in added:
            cause = "clock tree" if added[cell] == "clock" else cause_of(cell, stage.name)
            origin[cell] = (cause, stage.name)
            added_by[cause][stage.name] += 1
        for cell in removed:
            removed_by[origin.get(cell, ("other", ""))[0]][stage.name] += 1
        if added or removed:
            columns.append(stage.name)
        origins[stage.name] = {cell: origin[cell] for cell in stage.repeaters()}
    left = collections.Counter(origin[cell][0] for cell in final)

    rows = []
    for cause in CAUSES:
        added = sum(added_by[cause].values())
        removed = sum(removed_by[cause].values())
        if not added and not removed and not left[cause] and cause not in ALWAYS_SHOWN:
            continue
        rows.append([cause] + [number(added_by[cause][name]) if added_by[cause][name] else "" for name in columns]
                    + [number(added), number(removed), number(left[cause])])
    total_added = sum(sum(counter.values()) for counter in added_by.values())
    total_removed = sum(sum(counter.values()) for counter in removed_by.values())
    rows.append(["all"] + [number(sum(added_by[cause][name] for cause in CAUSES)) for name in columns]
                + [number(total_added), number(total_removed), number(len(final))])
    if sum(left.values()) != len(final):
        fail(f"causes of the final repeaters add up to {sum(left.values())}, not {len(final)}")
    synthesized = len(stages[0].repeaters())
    if synthesized + total_added - total_removed != len(final):
        fail(f"{synthesized} synthesized + {total_added} added - {total_removed} removed is not "
             f"{len(final)} in {stages[-1].name}")

    short = [re.sub(r"^(\d_\d)_.*", r"\1", name) for name in columns]
    report.append("By cause")
    report.append("")
    report.append(f"Repeaters added at each stage, by the cause that their names and the stage give; removed counts")
    report.append(f"those taken out again at any later stage, and left those in {stages[-1].name}.")
    report.append("")
    report += table(rows, ["cause"] + short + ["added", "removed", "left"],
                    [16] + [6] * len(columns) + [7, 7, 7])
    report.append("")

    rows = []
    for cause in CAUSES:
        if sum(removed_by[cause].values()):
            rows.append([cause] + [number(removed_by[cause][name]) if removed_by[cause][name] else ""
                                   for name in columns])
    report.append("Removed at each stage, by the cause that added them")
    report.append("")
    report += table(rows, ["cause"] + short, [16] + [6] * len(columns))
    report.append("")
    others = sorted(cell for cell, (cause, name) in origin.items() if cause == "other")
    if others:
        report.append(f"Added with names that tell no cause ({len(others)}): {', '.join(others[:8])}")
        report.append("")
    return origins


# Against the logs

LOG_STEPS = [
    ("port buffers", ["port_inputs", "port_outputs"], r"(input|output)\d+"),
    ("output port hook", ["hook_port_outputs"], r"output_buffer\d*"),
    ("scan swap inverters", ["scan_inverters"], r".*_d_inv"),
    ("clock tree", ["clock_buffers", "clock_dummies"], None),
    ("limits and setup repair", ["design_inserted", "setup_inserted"],
     "|".join(pattern for cause, pattern in CAUSE_NAMES
              if cause in ("slew", "capacitance", "fanout", "long wire", "setup"))),
    ("hold repair", ["hold_inserted"], r"hold\d+"),
]
REMOVALS = ["setup_removed", "unbuffered", "tie_buffers_removed"]
NOTES = [
    ("placement_area_pct", "timing-driven placement grew the cell area by {} %"),
    ("design_slew_found", "the limits repair found {} slew violations"),
    ("design_cap_found", "the limits repair found {} capacitance violations"),
    ("design_fanout_found", "the limits repair found {} fanout violations"),
    ("design_long_found", "the limits repair found {} long wires"),
    ("tie_added", "{} tie cells were added"),
    ("setup_rebuilt", "the setup repair rebuilt {} cones of logic"),
    ("setup_cloned", "the setup repair cloned {} cells"),
]


def log_rows(history, repairs, report):
    logged = collections.defaultdict(collections.Counter)
    for stage, event, value, line, call in repairs:
        logged[stage][event] += float(value) if "." in value else int(value)
    rows = []
    notes = []
    for stage, before, added, removed in history:
        log = logged[stage.name]
        inserted = 0
        any_logged = False
        for label, events, pattern in LOG_STEPS:
            found = [event for event in events if event in log]
            value = sum(log[event] for event in found)
            inserted += value
            any_logged = any_logged or bool(found)
            if pattern is None:
                counted = sum(1 for kind in added.values() if kind == "clock")
            else:
                counted = sum(1 for cell, kind in added.items() if kind != "clock" and re.fullmatch(pattern, cell))
            if found or counted:
                rows.append([stage.name, label, number(value) if found else "not logged", number(counted),
                             f"{counted - value:+,}" if found else ""])
        if added or any_logged:
            rows.append([stage.name, "all added", number(inserted) if any_logged else "not logged", number(len(added)),
                         f"{len(added) - inserted:+,}" if any_logged else ""])
        found = [event for event in REMOVALS if event in log]
        if found or removed:
            value = sum(log[event] for event in found)
            rows.append([stage.name, "all removed", number(value) if found else "not logged", number(len(removed)),
                         f"{len(removed) - value:+,}" if found else ""])
        for event, text in NOTES:
            if event in log:
                notes.append(f"{stage.name}: " + text.format(number(log[event]) if isinstance(log[event], int)
                                                             else f"{log[event]:+.2f}"))
    report.append("Against the logs")
    report.append("")
    report.append("Counts that the repair steps print, against the cells counted by name in the databases. A log")
    report.append("counts the buffers that a step put in, some of which the same step took out again, and no")
    report.append("inverters of rebuilt logic. Limits and setup are taken together, since the setup repair")
    report.append("names its slew buffers as the limits repair does.")
    report.append("")
    report += table(rows, ["stage", "step", "log", "names", "names-log"], [22, 24, 10, 7, 9], "llrrr")
    report.append("")
    if notes:
        report.append("Also logged:")
        report += [f"  {note}" for note in notes]
        report.append("")

    # Each repair step's own counts
    calls = collections.defaultdict(collections.Counter)
    order = []
    for stage, event, value, line, call in repairs:
        if not call:
            continue
        if (stage, call) not in calls:
            order.append((stage, call))
        calls[(stage, call)][event] += float(value) if "." in value else int(value)
    rows = []
    for stage, call in order:
        counts = calls[(stage, call)]
        if set(counts) <= {"call"} and not call.endswith(("repair_design", "repair_timing")):
            continue
        inserted = sum(counts[event] for event in ("port_inputs", "port_outputs", "design_inserted", "setup_inserted"))
        clock = counts["clock_buffers"] + counts["clock_dummies"]
        removed = counts["setup_removed"] + counts["unbuffered"]
        note = "taken back" if "taken_back" in counts else \
            f"area {counts['placement_area_pct']:+.1f} %" if "placement_area_pct" in counts else \
            "none put in" if set(counts) <= {"call"} else ""
        rows.append([stage, call.split(" ", 1)[1], number(inserted) if inserted else "",
                     number(counts["hold_inserted"]) if counts["hold_inserted"] else "",
                     number(clock) if clock else "", number(removed) if removed else "", note])
    report.append("Each logged step with its own counts, in the order run:")
    report.append("")
    report += table(rows, ["stage", "step", "inserted", "hold", "clock", "removed", "note"],
                    [22, 22, 9, 7, 6, 8, 12], "llrrrrl")
    report.append("")


# Against the flow's own figures, which count BUF cells alone

FIGURES = {"4_1_cts": "figures_cts.txt", "5_1_grt": "figures_grt.txt", "6_final": "figures_final.txt"}


def figure_rows(stages, folder, report):
    rows = []
    for stage in stages:
        path = os.path.join(folder, FIGURES.get(stage.name, "-"))
        if stage.name not in FIGURES or not os.path.exists(path):
            continue
        figures = {}
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
        cells = stage.cell_count()
        buffers = [cell for cell, master in stage.cells.items() if master.startswith("BUF")]
        clock = sum(1 for cell in buffers if cell in stage.clock)
        for label, flow, counted in (("cells", figures.get("cells"), cells),
                                     ("BUF cells", figures.get("buffers"), len(buffers) - clock),
                                     ("BUF cells on clock nets", figures.get("clock_buffers"), clock)):
            if flow is None:
                fail(f"{path}: no figure for {label}")
                continue
            rows.append([stage.name, label, number(int(flow)), number(counted)])
            if int(flow) != counted:
                fail(f"{stage.name}: {counted} {label} counted, the flow's figures give {flow}")
    if rows:
        report.append("Against the flow's figures")
        report.append("")
        report.append("The flow's stage figures count BUF cells alone, not HB, and call a buffer a clock buffer")
        report.append("when the timer sees a clock at its output.")
        report.append("")
        report += table(rows, ["stage", "figure", "flow", "here"], [22, 24, 10, 7], "llrr")
        report.append("")


# By net class

def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "DIRECTION":
                pins[unescape(name)] = words[1]
                name = None
    if not pins:
        fail(f"{path}: no pins")
    return pins


class Netlist:
    def __init__(self, stage):
        self.stage = stage
        self.driver = {}
        self.input = {}
        self.output = {}
        self.loads = {}
        for net, (sigtype, drivers, loads) in stage.nets.items():
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads
            for pin in drivers:
                if not pin.startswith("@"):
                    self.output[pin.rsplit("/", 1)[0]] = net
            for pin in loads:
                if not pin.startswith("@"):
                    self.input.setdefault(pin.rsplit("/", 1)[0], net)


def driver_class(cell):
    for pattern, name in DRIVER_CLASSES:
        match = re.fullmatch(pattern, cell)
        if match:
            return name(*match.groups())
    return None


def pin_class(pins, partitions, pin_directions):
    for pin in pins:
        if pin.startswith("@"):
            port = re.sub(r"\[\d+\]$", "", unescape(pin[1:]))
            for pattern, name in PORT_CLASSES:
                if re.fullmatch(pattern, port):
                    return name
    for pin in pins:
        if "/" in pin and pin.rsplit("/", 1)[0] in partitions:
            terminal = unescape(pin.rsplit("/", 1)[1])
            if terminal not in pin_directions:
                fail(f"partition pin {terminal} not in the partition's abstract")
            for pattern, name in PIN_CLASSES:
                if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", terminal)):
                    return name
    return None


# Class of a synthesized net by its ports and partition pins, then by the
# first named cell that drives it through inverters and buffers, then by
# its named loads
class Classes:
    def __init__(self, synth, partitions, pin_directions):
        self.synth = synth
        self.partitions = partitions
        self.pin_directions = pin_directions
        self.cache = {}

    def single(self, cell):
        master = self.synth.stage.cells[cell]
        return self.synth.stage.masters[master][1:] == (1, 1)

    def of(self, net):
        if net not in self.cache:
            self.cache[net] = self.find(net)
        return self.cache[net]

    def find(self, net):
        sigtype, drivers, loads = self.synth.stage.nets[net]
        found = pin_class(drivers + loads, self.partitions, self.pin_directions)
        if found:
            return found
        if sigtype == "CLOCK":
            return "clock"
        walked = net
        for step in range(8):
            pins = self.synth.stage.nets[walked][1]
            if not pins or pins[0].startswith("@"):
                break
            cell = pins[0].rsplit("/", 1)[0]
            if self.synth.stage.type_of(cell) == "clock gate":
                return "clock"
            if not ANONYMOUS.fullmatch(cell):
                return driver_class(unescape(cell)) or "other top logic"
            if not self.single(cell) or cell not in self.synth.input:
                break
            walked = self.synth.input[cell]
            found = pin_class(self.synth.stage.nets[walked][1] + self.synth.stage.nets[walked][2],
                              self.partitions, self.pin_directions)
            if found:
                return found
        for pin in loads:
            cell = pin.rsplit("/", 1)[0]
            if not pin.startswith("@") and not ANONYMOUS.fullmatch(cell):
                found = driver_class(unescape(cell))
                if found:
                    return found
        return "other top logic"


def net_class_rows(trace, synth_stage, lef, causes, report):
    synth = Netlist(synth_stage)
    netlist = Netlist(trace)
    synthesized = set(synth_stage.cells)
    repeaters = trace.repeaters()
    added = {cell for cell in repeaters if cell not in synthesized}
    partitions = {cell for cell, master in trace.cells.items() if master == "rm_part"}
    pin_directions = lef_pins(lef)
    synth_net_of = {}
    for net, (sigtype, drivers, loads) in synth_stage.nets.items():
        for pin in drivers:
            synth_net_of[pin] = net

    # Walk back from each net through added repeaters to a driver that
    # synthesis made, and take the net that it drove there
    origin_cache = {}

    def origin(net):
        walked = []
        while net not in origin_cache:
            walked.append(net)
            pin = netlist.driver.get(net)
            cell = pin.rsplit("/", 1)[0] if pin and not pin.startswith("@") else None
            if cell in added and cell in netlist.input and len(walked) < 1000:
                net = netlist.input[cell]
                continue
            if pin is None:
                found = ("undriven", net)
            elif pin in synth_net_of:
                found = ("synthesis", synth_net_of[pin])
            elif net in synth_stage.nets:
                found = ("synthesis", net)
            elif cell is None or cell in synthesized:
                found = ("unmatched", net)
            else:
                found = ("new", cell)
            for step in walked:
                origin_cache[step] = found
            return found
        found = origin_cache[net]
        for step in walked:
            origin_cache[step] = found
        return found

    classes = Classes(synth, partitions, pin_directions)

    def class_of_origin(found):
        kind, name = found
        if kind == "synthesis":
            return classes.of(name)
        if kind == "new":
            return "scan" if name.startswith("scan_lockup") else "new cells"
        return "other top logic"

    # Repeaters whose loads, through further added repeaters, are all scan
    # inputs serve the chains, whatever their source
    def scan_only(cell):
        stack = [netlist.output.get(cell)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for pin in netlist.loads.get(net, []):
                if pin.startswith("@"):
                    if not unescape(pin[1:]).startswith("scan_out"):
                        return False
                    continue
                load, terminal = pin.rsplit("/", 1)
                if load in added:
                    stack.append(netlist.output.get(load))
                elif terminal == "SI" or load.startswith("scan_lockup") or \
                        (load in partitions and terminal.startswith("scan_in")):
                    continue
                else:
                    return False
        return True

    repeater_class = {}
    unmatched = 0
    for cell in added:
        if repeaters[cell] == "clock":
            repeater_class[cell] = "clock"
            continue
        found = origin(netlist.input.get(cell, ""))
        unmatched += found[0] in ("unmatched", "undriven")
        repeater_class[cell] = "scan" if scan_only(cell) else class_of_origin(found)

    # Every net of the stage goes to the class of its repeater or of its
    # synthesized net
    counts = collections.defaultdict(collections.Counter)
    lengths = collections.defaultdict(collections.Counter)
    origins = collections.defaultdict(set)
    repeated = collections.defaultdict(set)
    by_pins = 0
    for net, (sigtype, drivers, loads) in trace.nets.items():
        pin = netlist.driver.get(net)
        cell = pin.rsplit("/", 1)[0] if pin and not pin.startswith("@") else None
        found = origin(net)
        if cell in added:
            name = repeater_class[cell]
            repeated[name].add(found)
        elif sigtype == "CLOCK":
            name = "clock"
        else:
            name = class_of_origin(found)
        origins[name].add(found)
        for layer, length in trace.lengths.get(net, {}).items():
            lengths[name][layer] += length
            by_pins += layer == "pins"
    for cell, name in repeater_class.items():
        counts[name][trace.type_of(cell)] += 1

    rows = []
    totals = collections.Counter()
    for name in CLASSES:
        if not origins[name] and not counts[name]:
            continue
        row_total = sum(lengths[name].values())
        repeater_count = sum(counts[name].values())
        rows.append([name, number(repeater_count), number(counts[name]["buffer"]), number(counts[name]["inverter"]),
                     number(len(origins[name])), number(len(repeated[name]))]
                    + [number(lengths[name][layer]) for layer in LAYERS] + [number(row_total),
                                                                            number(row_total / len(origins[name]))])
        totals["repeaters"] += repeater_count
        totals["buffers"] += counts[name]["buffer"]
        totals["inverters"] += counts[name]["inverter"]
        totals["nets"] += len(origins[name])
        totals["repeated"] += len(repeated[name])
        for layer in LAYERS:
            totals[layer] += lengths[name][layer]
        totals["total"] += row_total
    rows.append(["all", number(totals["repeaters"]), number(totals["buffers"]), number(totals["inverters"]),
                 number(totals["nets"]), number(totals["repeated"])]
                + [number(totals[layer]) for layer in LAYERS] + [number(totals["total"]),
                                                                 number(totals["total"] / max(totals["nets"], 1))])
    if totals["repeaters"] != len(added):
        fail(f"{trace.name}: classes hold {totals['repeaters']} repeaters, not {len(added)}")
    other_layers = {layer for name in lengths for layer in lengths[name] if layer not in LAYERS and layer != "pins"}
    if other_layers:
        fail(f"{trace.name}: wires on layers {sorted(other_layers)} outside M1 to M7")

    # Repeaters of each class by the cause that added them
    mix = collections.defaultdict(collections.Counter)
    for cell, name in repeater_class.items():
        cause = causes[cell][0]
        mix[name][CAUSE_GROUPS.get(cause, cause)] += 1
    groups = [group for group in GROUP_ORDER if any(mix[name][group] for name in mix)]
    mix_rows = []
    for name in CLASSES:
        if sum(mix[name].values()):
            mix_rows.append([name] + [number(mix[name][group]) if mix[name][group] else "" for group in groups]
                            + [number(sum(mix[name].values()))])
    mix_rows.append(["all"] + [number(sum(mix[name][group] for name in mix)) for group in groups]
                    + [number(sum(sum(counter.values()) for counter in mix.values()))])

    # Where the repeaters stand: along the strip by the partition above or
    # below which they stand, and across it by band
    parts = sorted((trace.boxes[cell], cell) for cell in partitions if cell in trace.boxes)
    edges = [(box[0], cell) for box, cell in parts]
    row_low = min((box[1] for box, cell in parts), default=0.0)
    row_high = max((box[3] for box, cell in parts), default=0.0)
    bands = ["west block"] + [cell for box, cell in parts] + ["north channel", "partition row", "south band"]
    where = collections.defaultdict(collections.Counter)
    for cell, name in repeater_class.items():
        box = trace.boxes.get(cell)
        if box is None:
            where[name]["unplaced"] += 1
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        along = "west block"
        for edge, part in edges:
            if x >= edge:
                along = part
        across = "north channel" if y >= row_high else "south band" if y < row_low else "partition row"
        where[name][along] += 1
        where[name][across] += 1
    if any(where[name]["unplaced"] for name in where):
        bands.append("unplaced")
    where_rows = []
    for name in CLASSES:
        if sum(where[name].values()):
            where_rows.append([name] + [number(where[name][band]) for band in bands])
    where_rows.append(["all"] + [number(sum(where[name][band] for name in where)) for band in bands])

    source = {"routed": "routed wires", "guides": "global route guides, each from its first gcell's centre to "
              "its last one's", "none": "no wires"}[trace.wires]
    report.append(f"By net class at {trace.name}")
    report.append("")
    report.append("Repeaters added after synthesis, by the synthesized net that they repeat. A synthesized net")
    report.append("counts once in nets, and in repeated if it carries added repeaters. Lengths in um, from the")
    report.append(f"{source}, and their mean a net of the class.")
    report.append(f"Nets measured by the half perimeter of their pins, for want of wires: {by_pins}. Repeaters that")
    report.append(f"lead back to no synthesized driver: {unmatched}.")
    report.append("")
    report += table(rows, ["class", "repeaters", "buffers", "inverters", "nets", "repeated"] + LAYERS
                    + ["total", "a net"], [20, 9, 7, 9, 7, 8] + [8] * len(LAYERS) + [9, 6])
    report.append("")
    report.append(f"Repeaters of each class at {trace.name} by cause. Placement counts the limits that timing-driven")
    report.append("placement repaired, limits those of the repairs after it (slew, capacitance, fanout, long wire).")
    report.append("")
    report += table(mix_rows, ["class"] + [GROUP_LABELS[group] for group in groups] + ["all"],
                    [20] + [9] * len(groups) + [7])
    report.append("")
    report.append(f"Repeaters of each class at {trace.name} by where they stand: along the strip, west of the first")
    report.append("partition or from a partition's west edge to the next one's, and across it, above the partition")
    report.append("row, in it (the gaps between partitions) or below it.")
    report.append("")
    report += table(where_rows, ["class"] + [band.replace(" channel", "").replace("partition ", "")
                                             .replace(" band", "") for band in bands],
                    [20] + [8] * len(bands))
    report.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", required=True, help="folder of the stage dumps")
    parser.add_argument("--stages", required=True, help="stages in flow order, comma-separated")
    parser.add_argument("--trace", default="", help="stages whose nets are traced, comma-separated")
    parser.add_argument("--repairs", required=True, help="repair counts from the logs")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--results", required=True, help="folder of the stage databases")
    parser.add_argument("--figures", default="", help="folder of the flow's stage figures")
    parser.add_argument("--work", default="", help="work folder, for the report's head")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    stages = []
    traced = set(filter(None, args.trace.split(",")))
    for name in args.stages.split(","):
        path = os.path.join(args.dumps, name + ".nets")
        if not os.path.exists(path) and name not in traced and name != args.stages.split(",")[0]:
            path = os.path.join(args.dumps, name + ".cells")
        if not os.path.exists(path):
            fail(f"missing dump of {name} ({path})")
            continue
        print(f"reading {path}", flush=True)
        stage = Stage(path, places=name in traced)
        expected = os.path.join(args.results, name + ".odb")
        if stage.database and os.path.realpath(stage.database) != os.path.realpath(expected):
            fail(f"{path} was dumped from {stage.database}, not {expected}")
        stages.append(stage)
    repairs = []
    if os.path.exists(args.repairs):
        with open(args.repairs) as source:
            repairs = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    else:
        fail(f"missing repair counts {args.repairs}")
    if not os.path.exists(args.lef):
        fail(f"missing abstract {args.lef}")
    if faults:
        return 1

    last = os.path.join(args.results, stages[-1].name + ".odb")
    digest = hashlib.sha1()
    with open(last, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    report = [f"Written by make buffer-account from the stage databases {stages[0].name} to {stages[-1].name} in",
              f"{args.work} (the last one with sha1 {digest.hexdigest()[:16]}) and their logs.", ""]
    report.append("Buffers are BUF* and HB* cells, inverters INV* and CKINVDC* cells. A clock repeater drives a")
    report.append("clock net.")
    report.append("")
    history = stage_rows(stages, report)
    origins = cause_rows(history, stages, report)
    log_rows(history, repairs, report)
    if args.figures:
        figure_rows(stages, args.figures, report)
    by_name = {stage.name: stage for stage in stages}
    for name in filter(None, args.trace.split(",")):
        if name not in by_name or not by_name[name].nets:
            fail(f"no nets dumped for {name}")
            continue
        print(f"tracing the nets of {name}", flush=True)
        net_class_rows(by_name[name], stages[0], args.lef, origins[name], report)

    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if faults:
        print(f"FAIL  {len(faults)} faults, see above")
        return 1
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
