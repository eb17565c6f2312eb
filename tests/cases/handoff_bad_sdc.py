#!/usr/bin/env python3
"""Bad constraints for the hand-off SDC checks"""

import re
import sys

case, source, result = sys.argv[1:4]
text = open(source).read()
call = re.compile(r"\[at_mean_arrival (\w+)\]")

if case == "no_reference":
    # Count the first resolved clock's budgets from its source
    match = re.search(r"\{-clock (\S+) -reference_pin (\{[^{}]*\}|\S+)\}", text)
    if not match:
        sys.exit(f"{source} has no reference pin to drop")
    text = text[:match.start()] + "{-clock " + match.group(1) + "}" + text[match.end():]
    note = f"without the reference pin {match.group(2)} of {match.group(1)}"
elif case == "variable_clock":
    # Name the first clock through a variable, which the text does not show
    match = call.search(text)
    if not match:
        sys.exit(f"{source} calls no at_mean_arrival")
    start = text.rfind("\n", 0, match.start()) + 1
    text = (text[:start] + f"set clock_name {match.group(1)}\n" + text[start:match.start()]
            + "[at_mean_arrival $clock_name]" + text[match.end():])
    note = f"with {match.group(1)} named through a variable"
elif case == "virtual_clock":
    # Ask for the mean arrival of a clock that reaches no register
    line = "source /opt/signoff/sdc.tcl\n"
    if line not in text:
        sys.exit(f"{source} does not source the procedures")
    text = text.replace(line, line + "create_clock -name outside -period 1250\n"
                        "set outside [at_mean_arrival outside]\n", 1)
    note = "with the mean arrival of a virtual clock"
else:
    sys.exit(f"no case {case}")

open(result, "w").write(text)
print(f"wrote {result} {note}")
