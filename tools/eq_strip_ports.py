#!/usr/bin/env python3
"""Output ports taken off a netlist copy for the equivalence check"""
import re
import sys


def main():
    path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(path).read()

    # Find the top module's header and body
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"no module {top} in {path}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]

    # Drop each port from the list, and declare it as a wire
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"no port {port} in module {top}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in module {top}")
    header = ",\n    ".join(names)
    text = text[:start.end()] + header + body + text[body_end:]
    open(path, "w").write(text)
    print(f"{path}: {' '.join(ports)} taken off module {top}")


if __name__ == "__main__":
    main()
