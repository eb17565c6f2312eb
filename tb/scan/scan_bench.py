#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Shift clocks, held inputs and the way test mode is set, by level
LEVELS = {
    "rm_part": {"clocks": ["clk"], "held": {"test_mode": 1}, "tap": False},
    "olivine_rm": {"clocks": ["clk", "reg_clk"], "held": {}, "tap": True},
}
PERIOD_NS = 10
PATTERN_BITS = 64
SCAN_CODE = "0100"
# Flops and latches get this clock-to-output delay in ns, so that a flop
# behind a deeper clock tree does not take its neighbour's new value
OUTPUT_DELAY_NS = 0.05
MACRO_MODELS = ["fakeram_256x64.v", "fakeregfile_128x64.v"]
VT_SUFFIXES = ["R", "L", "SL"]


def write_models(platform, folder):
    """Cell models for every threshold voltage the netlists use, with a delay on
    each sequential output"""
    stdcell = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(name for name in os.listdir(stdcell) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        sys.exit(f"FAIL no cell models in {stdcell}")
    os.makedirs(folder, exist_ok=True)
    files = [os.path.join(stdcell, "empty.v")]
    for source in sources:
        text = open(os.path.join(stdcell, source)).read()
        if "_SEQ_" in source:
            text, count = re.subn(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({OUTPUT_DELAY_NS}) (\2, ", text, flags=re.M)
            if count == 0:
                sys.exit(f"FAIL no flop outputs found in {source}")
        for suffix in VT_SUFFIXES:
            target = os.path.join(os.path.abspath(folder), source.replace("_RVT_", f"_{suffix}VT_"))
            with open(target, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            files.append(target)
    return files


def break_netlist(netlist, view, target):
    """Copy the netlist with the scan inputs of two flops of one chain swapped"""
    chain = next(chain for chain in view["chains"] if chain["kind"] == "own")
    flops = [cell[0] for cell in chain["cells"] if cell[1] == "flop"]
    if len(flops) < 8:
        sys.exit(f"FAIL chain {chain['chain']} is too short to break")
    text = open(netlist).read()
    spans = []
    for name in (flops[3], flops[7]):
        match = re.search(r"(\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r"\s)\s*\(", text)
        if match is None:
            sys.exit(f"FAIL {name} not found in {netlist}")
        end = text.index(";", match.end())
        pin = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
        if pin is None:
            sys.exit(f"FAIL {name} has no SI connection in {netlist}")
        spans.append(pin.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first = text[first_start:first_end]
    second = text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"wrote {target}: SI of {flops[3]} and {flops[7]} swapped (chain {chain['chain']})")


def width_of(module, name):
    span = module.ranges.get(name)
    return f" [{span[0]}:{span[1]}]" if span else ""


def testbench(level, settings, module, view):
    chains = view["chains"]
    for chain in chains:
        if chain["length"] is None:
            sys.exit(f"FAIL chain {chain['chain']} has no known length; trace it with the partition netlist")
    longest = max(chain["length"] for chain in chains)
    ports = list(module.directions.items())
    clocks = settings["clocks"]
    lines = [
        f"// Scan shift test of {level}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int PERIOD = {PERIOD_NS};",
        f"    localparam int CHAINS = {len(chains)};",
        f"    localparam int BITS = {PATTERN_BITS};",
        f"    localparam int LONGEST = {longest};",
        "",
        "    // Design ports",
    ]
    for name, direction in ports:
        width = width_of(module, name)
        if direction == "input":
            value = "'1" if name.endswith("_n") else "'0"
            lines.append(f"    logic{width} {name} = {value};")
        else:
            lines.append(f"    wire{width} {name};")
    lines += ["", f"    {level} dut ("]
    lines += [f"        .{name} ({name})," for name, _ in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    );", ""]

    lines += ["    // Shift clocks, in phase"]
    for clock in clocks:
        lines.append(f"    always #(PERIOD / 2) {clock} = ~{clock};")
    lines += [""]

    lines += [
        "    // Chains: port bit, flops from input to output, and inversion",
        "    int port [CHAINS] = '{" + ", ".join(str(chain["chain"]) for chain in chains) + "};",
        "    int length [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "    bit parity [CHAINS] = '{" + ", ".join(str(chain["parity"]) for chain in chains) + "};",
        "",
        "    logic [BITS-1:0] pattern [CHAINS];",
        "    logic seen [CHAINS][LONGEST + BITS];",
        "    logic [31:0] state;",
        "    logic expected;",
        "    logic got;",
        "    int wrong;",
        "    int failures = 0;",
        "",
    ]

    if settings["tap"]:
        lines += [
            "    // Drive TMS and TDI for one TCK cycle; both change while TCK is low",
            "    task automatic tap_cycle(input logic mode, input logic data);",
            "        tms = mode;",
            "        tdi = data;",
            "        #(PERIOD);",
            "        tck = 1'b1;",
            "        #(PERIOD);",
            "        tck = 1'b0;",
            "    endtask",
            "",
            "    // Load SCAN into the instruction register, from Test-Logic-Reset to Run-Test/Idle",
            "    task automatic load_scan();",
            f"        logic [3:0] code = 4'b{SCAN_CODE};",
            "        tck = 1'b0;",
            "        tms = 1'b1;",
            "        trst_n = 1'b0;",
            "        #(PERIOD);",
            "        trst_n = 1'b1;",
            "        #(PERIOD);",
            "        tap_cycle(0, 0);",
            "        tap_cycle(1, 0);",
            "        tap_cycle(1, 0);",
            "        tap_cycle(0, 0);",
            "        tap_cycle(0, 0);",
            "        for (int bit_index = 0; bit_index < 4; bit_index++) begin",
            "            tap_cycle(bit_index == 3, code[bit_index]);",
            "        end",
            "        tap_cycle(1, 0);",
            "        tap_cycle(0, 0);",
            "        tap_cycle(0, 0);",
            "        $display(\"SCAN loaded in the TAP\");",
            "    endtask",
            "",
        ]

    lines += [
        "    initial begin",
        "        // Make a pattern for each chain from its own LFSR",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            state = 32'h1234_5679 + chain * 32'h9e37_79b9;",
        "            for (int bit_index = 0; bit_index < BITS; bit_index++) begin",
        "                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "                pattern[chain][bit_index] = state[0];",
        "            end",
        "        end",
        "",
    ]
    if settings["tap"]:
        lines += ["        // Set test mode through the TAP", "        load_scan();", ""]
    for name, value in settings["held"].items():
        lines += [f"        {name} = 1'b{value};"]
    lines += [
        "        scan_en = 1'b1;",
        f"        $display(\"SCAN shifting %0d bits through %0d chains of up to %0d flops\", BITS, CHAINS, LONGEST);",
        "",
        "        // Drive each bit after the falling edge and sample just before the rising edge",
        f"        @(negedge {clocks[0]});",
        "        for (int cycle = 0; cycle < LONGEST + BITS; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                scan_in[port[chain]] = cycle < BITS ? pattern[chain][cycle] : 1'b0;",
        "            end",
        "            #(PERIOD / 2 - 1);",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                seen[chain][cycle] = scan_out[port[chain]];",
        "            end",
        f"            @(negedge {clocks[0]});",
        "        end",
        "",
        "        // Each bit must come out after the chain's length, inverted by its parity",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            wrong = 0;",
        "            for (int bit_index = 0; bit_index < BITS; bit_index++) begin",
        "                expected = pattern[chain][bit_index] ^ parity[chain];",
        "                got = seen[chain][bit_index + length[chain]];",
        "                if (got !== expected) begin",
        "                    if (wrong < 4) begin",
        "                        $display(\"  chain %0d bit %0d: expected %b, got %b\", port[chain], bit_index, expected, got);",
        "                    end",
        "                    wrong++;",
        "                end",
        "            end",
        "            if (wrong == 0) begin",
        "                $display(\"SCAN chain %0d: %0d bits out after %0d clocks\", port[chain], BITS, length[chain]);",
        "            end else begin",
        "                $display(\"SCAN chain %0d: %0d of %0d bits wrong after %0d clocks\", port[chain], wrong, BITS, length[chain]);",
        "                failures++;",
        "            end",
        "        end",
        "",
        "        if (failures == 0) begin",
        "            $display(\"SCAN PASS\");",
        "        end else begin",
        "            $error(\"SCAN FAIL: %0d chains\", failures);",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of a level and its file list.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--chains", required=True, help="chain definitions written by scan_chains.py")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and file list")
    parser.add_argument("--break-chain", action="store_true",
                        help="simulate a copy of the netlist with two scan inputs swapped")
    args = parser.parse_args()

    view = json.load(open(args.chains))
    modules = {}
    scan_chains.read_netlist(args.netlist, modules)
    if args.level not in modules:
        sys.exit(f"FAIL {args.netlist} has no module {args.level}")
    os.makedirs(args.out, exist_ok=True)

    netlist = args.netlist
    if args.break_chain:
        netlist = os.path.join(args.out, f"{args.level}_broken.v")
        break_netlist(args.netlist, view, netlist)

    bench = os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv"))
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, LEVELS[args.level], modules[args.level], view))
    print(f"wrote {bench}")

    files = write_models(args.platform, os.path.join(args.out, "models"))
    files += [os.path.join(ROOT, "tb", "models", name) for name in MACRO_MODELS]
    if args.partition:
        files.append(os.path.abspath(args.partition))
    files += [os.path.abspath(netlist), bench]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"wrote {os.path.join(args.out, 'files.f')}: {len(files)} files")


if __name__ == "__main__":
    main()
