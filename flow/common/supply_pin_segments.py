#!/usr/bin/env python3
"""Split the supply pin straps of an abstract LEF into segments along their length."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--segment", type=float, required=True, help="longest segment in um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.readlines()

    pin = None
    layer = None
    split = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if not match or pin not in args.pins or layer != args.layer:
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        vertical = y1 - y0 > x1 - x0
        low, high = (y0, y1) if vertical else (x0, x1)
        count = int(-(-round((high - low) * 1000) // round(args.segment * 1000)))
        if count <= 1:
            out.append(line)
            continue
        edges = [round(low + (high - low) * index / count, 3) for index in range(count + 1)]
        for start, end in zip(edges, edges[1:]):
            box = (x0, start, x1, end) if vertical else (start, y0, end, y1)
            out.append(f"{indent}RECT  {' '.join(f'{value:g}' for value in box)} ;\n")
        split += 1

    if split == 0 and not any(RECT.match(line) for line in lines):
        sys.exit(f"supply_pin_segments: no RECT in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.writelines(out)
    print(f"supply_pin_segments: {split} straps of {', '.join(args.pins)} on {args.layer} split "
          f"into segments of at most {args.segment} um")


if __name__ == "__main__":
    main()
