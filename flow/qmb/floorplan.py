#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

UTILIZATION = 0.54
MARGIN = 1.08           # die edge to core, four rows
ROW = 0.27
SITE = 0.054
HALO = 2.0              # between stacked macros and around each macro
STACK = 3
MACROS = 6
MACRO = "fakeregfile_128x64"
TAP = (0.108, 0.27)
TAP_DISTANCE = 25.0
PIN_PITCH = 2 * 0.048   # two M5 tracks a pin on the bottom edge


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_\S+|fakeregfile_\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[match.group(3)] = int(match.group(1))
    if not cells:
        sys.exit(f"floorplan: no cells read from {path}")
    return cells


def ports(path):
    count = 0
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;", text, re.M):
        high, low = match.group(2), match.group(3)
        count += abs(int(high) - int(low)) + 1 if high else 1
    if count == 0:
        sys.exit(f"floorplan: no ports read from {path}")
    return count


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = lef_sizes([os.path.join(lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", MACRO + ".lef")])
    cells = synth_cells(args.stat)

    # AREAS
    logic = 0.0
    scan = 0.0
    for name, count in cells.items():
        if name == MACRO:
            continue
        if name not in sizes:
            sys.exit(f"floorplan: {name} is not in the kit's LEF")
        width, height = sizes[name]
        logic += count * width * height
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if flop:
            twin = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            scan += count * (sizes[twin][0] - width) * height
    if cells.get(MACRO) != MACROS:
        sys.exit(f"floorplan: expected {MACROS} {MACRO}, found {cells.get(MACRO)}")
    macro_width, macro_height = sizes[MACRO]
    macros = MACROS * macro_width * macro_height

    # OUTLINE
    # The core is as tall as one stack of three macros with the halos between
    # them. Its width gives the target utilization, counting the cells after
    # the scan swap, the taps and the macros, and leaves room for every pin
    # on the bottom edge between the stacks.
    core_height = snap(STACK * macro_height + (STACK - 1) * HALO, ROW)
    rows = round(core_height / ROW)
    pins = ports(args.netlist)
    least_width = 2 * (macro_width + HALO) + pins * PIN_PITCH
    core_width = least_width
    for _ in range(3):
        channel = core_width - 2 * (macro_width + HALO)
        taps = rows * (2 + math.ceil(channel / TAP_DISTANCE)) * TAP[0] * TAP[1]
        need = (logic + scan + taps + macros) / UTILIZATION
        core_width = max(least_width, snap(need / core_height, 2 * SITE))
    utilization = (logic + scan + taps + macros) / (core_width * core_height)

    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    with open(args.out, "w") as handle:
        handle.write(f"# standard cells {logic:.1f} um2, scan swap {scan:.1f} um2, taps {taps:.1f} um2\n")
        handle.write(f"# macros {macros:.1f} um2, {pins} pins, {utilization * 100:.1f}% of the core\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                     f"{MARGIN + core_width:.3f} {MARGIN + core_height:.3f}\n")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"{utilization * 100:.1f}% ({logic:.0f} + {scan:.0f} + {taps:.0f} + {macros:.0f} um2), {pins} pins")


if __name__ == "__main__":
    main()
