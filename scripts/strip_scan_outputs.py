#!/usr/bin/env python3
"""Copies a flat netlist with the scan_out port turned into a plain wire, for a check in functional mode."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="scan_out")
    args = parser.parse_args()

    text = open(args.source).read()
    header, body = text.split(";", 1)
    ports = [port.strip() for port in header[header.index("(") + 1:header.rindex(")")].split(",")]
    kept = [port for port in ports if port != args.port]
    if len(kept) != len(ports) - 1:
        raise SystemExit(f"port {args.port} not found in the module header")
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ")"
    body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{args.port}\s*;", rf"wire\1 {args.port};", body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {args.port}")
    open(args.target, "w").write(header + ";" + body)


if __name__ == "__main__":
    main()
