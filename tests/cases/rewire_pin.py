#!/usr/bin/env python3
"""Copy a netlist with one pin of one cell joined to another net, to make a faulty netlist for a check's failing case."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True, help="regular expression for the instance name, without the escape")
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="the net that the pin is joined to")
    target.add_argument("--own-pin", help="join the pin to the net on this other pin of the same cell")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    match = next((found for found in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S)
                  if re.fullmatch(args.instance, found.group(1))), None)
    if not match:
        sys.exit(f"no instance matches {args.instance} in {args.netlist}")
    body = match.group(2)
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if args.pin not in pins:
        sys.exit(f"{args.instance} has no pin {args.pin}")
    net = args.net if args.net else pins.get(args.own_pin)
    if not net:
        sys.exit(f"{args.instance} has no pin {args.own_pin}")
    edited = re.sub(rf"\.{args.pin}\([^()]*\)", f".{args.pin}({net})", body, count=1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:match.start(2)] + edited + text[match.end(2):])
    print(f"{match.group(1)}: {args.pin} joined to {net} (was {pins[args.pin]})")


if __name__ == "__main__":
    main()
