#!/usr/bin/env python3
"""Print a structural netlist with one output port of the top turned into an inner wire."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    port = re.escape(args.port)

    # module header of the top, with its port list
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_output.py: no module {args.top} with a port list in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        sys.exit(f"remove_output.py: {args.top} has no port {args.port}")
    if any(name.split()[0] in ("input", "output", "inout") for name in names if name):
        sys.exit("remove_output.py: ports declared in the header are not supported")
    kept = ",\n    ".join(name for name in names if name != args.port)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # its declaration becomes a wire of the same width
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + port + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{args.port};", body)
    if count != 1:
        sys.exit(f"remove_output.py: found {count} output declarations of {args.port}, expected 1")

    sys.stdout.write(text[:header.start()] + f"module {args.top}(\n    {kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
