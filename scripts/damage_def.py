#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one macro turned by 90 degrees, as a fault for check_floorplan.py."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rotate", required=True, help="instance to turn")
    args = parser.parse_args()

    pattern = re.compile(rf"^(\s*- {re.escape(args.rotate)} \S+ .*\) )(N|S|FN|FS)( ;)")
    turned = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            line, count = pattern.subn(r"\1E\3", line)
            turned += count
            target.write(line)
    if turned != 1:
        sys.exit(f"{args.rotate} was found {turned} times in {args.source}")


if __name__ == "__main__":
    main()
