#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off, repeatable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_port: module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()

    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_port: {port} is not a port of {args.top}")
        ports.remove(port)

        # The declaration becomes a wire of the same width, so the drivers keep their net.
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        match = declaration.search(text, body_start)
        if not match:
            sys.exit(f"drop_port: no output declaration of {port}")
        width = match.group(2).replace("wire", "")
        text = text[:match.start()] + f"{match.group(1)}wire{width.rstrip()} {port};" + text[match.end():]

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
