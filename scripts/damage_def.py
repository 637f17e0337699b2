#!/usr/bin/env python3
"""Writes a copy of a DEF with one macro turned by 90 degrees, and optionally one pin taken off its net, as a
fault for check_floorplan.py."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rotate", required=True, help="instance to turn")
    parser.add_argument("--disconnect", nargs=2, metavar=("INSTANCE", "PIN"), help="pin to take off its net")
    args = parser.parse_args()

    pattern = re.compile(rf"^(\s*- {re.escape(args.rotate)} \S+ .*\) )(N|S|FN|FS)( ;)")
    pin = None
    if args.disconnect:
        instance = args.disconnect[0].replace("[", "\\[").replace("]", "\\]")
        pin = re.compile(rf" \( {re.escape(instance)} {re.escape(args.disconnect[1])} \)")
    turned = 0
    cut = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            line, count = pattern.subn(r"\1E\3", line)
            turned += count
            if pin:
                line, count = pin.subn("", line)
                cut += count
            target.write(line)
    if turned != 1:
        sys.exit(f"{args.rotate} was found {turned} times in {args.source}")
    if pin and cut != 1:
        sys.exit(f"{' '.join(args.disconnect)} was found {cut} times in {args.source}")


if __name__ == "__main__":
    main()
