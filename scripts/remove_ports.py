#!/usr/bin/env python3
# Port removal from a flat netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog netlist with some ports made internal nets.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove, whole bus")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each declaration into a wire of the same width
    for port in args.port:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)\b(\s*(?:wire\s*)?(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                             re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire {match.group(3) or ''} {port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of port {port}")

    header_text = f"module {args.top} ({', '.join(kept)});"
    result = text[:header.start()] + header_text + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"remove_ports: {args.output} has {len(kept)} of {len(names)} ports, without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
