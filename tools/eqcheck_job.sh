#!/bin/sh
# Equivalence job for one level
# Arguments: top, clocks, wall-clock budget in seconds, Liberty files.
# Paths in the job count from its own folder, with the inputs in inputs/.

set -eu

top=$1
clocks=$2
wall=$3
shift 3

list() {
    printf '['
    separator=''
    for item in "$@"; do
        printf "%s'%s'" "$separator" "$item"
        separator=', '
    done
    printf ']'
}

echo "input_paths:"
echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
echo "  - ['inputs/$top.v', 'inputs/reference.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: $(list "$@")"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: $(list $clocks)"
set -- $clocks
if [ $# -gt 1 ]; then
    # Several clocks: the pulse guard is off, and crossings stay unchecked here.
    echo "control_rule: off"
fi
if [ -n "${EQ_CONSTANTS:-}" ]; then
    # A layout netlist has scan flops: compare it in functional mode.
    echo "constants: {$EQ_CONSTANTS}"
fi
echo "hints: ['inputs/stages']"
echo "threads: 4"
echo "budget_wall_s: $wall"
echo "report_json: 'report.json'"
echo "log_file: 'eqcheck.log'"
