#!/usr/bin/env python3
"""Netlist without some output ports of its top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(r"^module\s+%s\s*\(([^;]*)\);" % re.escape(args.top), text, re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} with a port list in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"drop_ports: module {args.top} has no end")
    body = text[header.end():end]

    # Turn each port into a wire
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {args.top}")
        print(f"drop_ports: {port} is now a wire of {args.top}")

    new_header = "module %s(%s);" % (args.top, ", ".join(ports))
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
