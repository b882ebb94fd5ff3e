#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: needs the odb module, run it under 'openroad -python'")

# TARGETS BY LEVEL
# Pin sides are (pattern, die edge), the first match binding. The inner
# corner is the end of the pin edge where the clock pin must sit.
LEVELS = {
    "qmb": {
        # The outline started at 54% and is fixed since the RTL freeze, so
        # later RTL repairs raise the utilization on the same outline.
        "utilization": 54.0,
        "outline": "flow/qmb/outline.mk",
        "top_layer": "M5",
        "top_supply_layer": "M5",
        "pins": [("*", "bottom")],
        "clock": ("clk", "right"),
        "chains": [("scan_in", "scan_out")],
        "balanced": [[0]],
        "chain_spread": 0.0,
    },
    "qm": {
        "utilization": None,
        "outline": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "pins": [("ing_*", "left"), ("egr_*", "right"), ("*", "bottom")],
        "clock": None,
        "chains": [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(5)],
        # Chain 0 holds the top's own flops by design; the four partition
        # chains must match.
        "balanced": [[0], [1, 2, 3, 4]],
        "chain_spread": 0.10,
    },
}
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
SYNCHRONIZER_FIRST_STAGE = "*meta*"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"  {message}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def is_filler(master):
    return master.getName().startswith(("FILLER", "DECAP"))


# UTILIZATION
def check_utilization(block, level):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    if core_area == 0:
        fail("the block has no core area")
        return
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macros += area
        elif not is_filler(master):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    note(f"utilization {utilization:.1f}% ({cells:.0f} um2 cells and taps, {macros:.0f} um2 macros, "
         f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um)")
    target = LEVELS[level]["utilization"]
    if target is not None and utilization < target:
        fail(f"utilization {utilization:.1f}% is below the {target}% that the outline started at")


# FROZEN OUTLINE
# The die and core areas must be those written in the outline file, to one
# database unit.
def check_outline(block, level):
    path = LEVELS[level]["outline"]
    if path is None:
        return
    frozen = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*?)\s*$", line)
            if match:
                frozen[match.group(1)] = [float(value) for value in match.group(2).split()]
    units = block.getDbUnitsPerMicron()
    before = len(failures)
    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        want = frozen.get(name)
        if want is None or len(want) != 4:
            fail(f"no {name} of four figures in {path}")
            continue
        have = [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
        if any(abs(a - b) * units > 1 for a, b in zip(have, want)):
            fail(f"{name} {have} is not the frozen {want} of {path}")
    if len(failures) == before:
        note(f"outline: die and core as frozen in {path}")


# MACROS
def check_macros(block, settings):
    units = block.getDbUnitsPerMicron()
    halo = [float(value) for value in settings.get("MACRO_ROWS_HALO_X", "0").split()][:1] + \
        [float(value) for value in settings.get("MACRO_ROWS_HALO_Y", "0").split()][:1]
    if len(halo) != 2 or min(halo) <= 0:
        fail("MACRO_ROWS_HALO_X and _Y give no keep-out")
        return
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
    for macro in macros:
        name = macro.getName()
        orient = macro.getOrient()
        if orient not in ORIENTATIONS:
            fail(f"{name} is in {orient}")
        box = macro.getBBox()
        pins = [iterm.getBBox() for iterm in macro.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if not pins:
            fail(f"{name} shows no signal pins")
            continue
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        middle = (box.xMin() + box.xMax()) / 2
        facing_left = pin_x < middle
        if facing_left != (middle > centre):
            fail(f"{name} ({orient}) has its pins on the {'left' if facing_left else 'right'}, away from the logic")
        keep_out = odb.Rect(box.xMin() - round(halo[0] * units), box.yMin() - round(halo[1] * units),
                            box.xMax() + round(halo[0] * units), box.yMax() + round(halo[1] * units))
        inside = [cell.getName() for cell in cells if cell.getBBox().xMax() > keep_out.xMin()
                  and cell.getBBox().xMin() < keep_out.xMax() and cell.getBBox().yMax() > keep_out.yMin()
                  and cell.getBBox().yMin() < keep_out.yMax()]
        if inside:
            fail(f"{len(inside)} cells within the keep-out of {name}, such as {inside[0]}")
    note(f"{len(macros)} macros in {sorted({macro.getOrient() for macro in macros})}, keep-out {halo} um")


# PINS
def edge_of(box, die):
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


def check_pins(block, level):
    rules = LEVELS[level]
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        if not bterm.getBPins() or box.dx() == 0:
            fail(f"pin {name} is not placed")
            continue
        want = next(side for pattern, side in rules["pins"] if fnmatch.fnmatchcase(name, pattern))
        have = edge_of(box, die)
        if have != want:
            fail(f"pin {name} is on the {have or 'inside'} edge, not the {want}")
        placed[name] = (have, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # Buses stay together: no pin of another bus lies between the ends of one.
    for side in {value[0] for value in placed.values()}:
        along = 1 if side in ("bottom", "top") else 2
        ordered = sorted((value[along], name) for name, value in placed.items() if value[0] == side)
        buses = [re.match(r"^([a-z]+)", name).group(1) if re.match(r"^([a-z]+)", name) else name
                 for _, name in ordered]
        seen = []
        for bus in buses:
            if seen and seen[-1] == bus:
                continue
            if bus in seen:
                fail(f"bus {bus} is split on the {side} edge")
            seen.append(bus)
    note(f"{len(placed)} pins, on {sorted({value[0] for value in placed.values()})}")

    if rules["clock"]:
        clock, end = rules["clock"]
        if clock not in placed:
            fail(f"clock pin {clock} is missing")
            return
        positions = [value[1] for value in placed.values()]
        x = placed[clock][1]
        if (end == "right" and x != max(positions)) or (end == "left" and x != min(positions)):
            fail(f"clock pin {clock} is not at the {end} end of its edge")


# SCAN CHAINS
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net, depth=0):
    # The next scan element on a net: an SI pin, a lockup latch, a block's
    # scan input or a port, looking through buffers that the flow inserted.
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(("flop", inst))
        elif master.startswith("DLL") and pin == "D":
            found.append(("latch", inst))
        elif inst.getMaster().isBlock() and pin == "scan_in":
            found.append(("block", inst))
        elif master.startswith(("BUF", "HB")) and depth < 20:
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                found += follow(output.getNet(), depth + 1)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


def check_chains(block, level, block_chains):
    rules = LEVELS[level]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    on_chain = set()
    lengths = []
    for scan_in, scan_out in rules["chains"]:
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            fail(f"chain input {scan_in} is missing or open")
            lengths.append(0)
            continue
        net = bterm.getNet()
        length = 0
        last = None
        while True:
            steps = [step for step in follow(net) if step[0] != "port" or step[1].getName() == scan_out]
            if len(steps) != 1:
                fail(f"chain from {scan_in} has {len(steps)} next elements after {length} flops")
                break
            kind, item = steps[0]
            if kind == "port":
                break
            if kind == "flop":
                if item.getName() in on_chain:
                    fail(f"chain from {scan_in} loops at {item.getName()}")
                    break
                on_chain.add(item.getName())
                length += 1
                last = item
                net = item.findITerm("QN").getNet()
            elif kind == "latch":
                net = item.findITerm("Q").getNet()
            else:
                master = item.getMaster().getName()
                if master not in block_chains:
                    fail(f"chain from {scan_in} enters {item.getName()}, whose chain length is not given")
                    break
                length += block_chains[master]
                net = item.findITerm("scan_out").getNet()
            if net is None:
                fail(f"chain from {scan_in} stops at an open output after {length} flops")
                break
        if last is not None and fnmatch.fnmatchcase(last.getName(), SYNCHRONIZER_FIRST_STAGE):
            fail(f"chain from {scan_in} ends on synchronizer stage {last.getName()}")
        lengths.append(length)
        note(f"chain {scan_in} to {scan_out}: {length} flops")
    missing = flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for group in rules["balanced"]:
        sizes = [lengths[index] for index in group if index < len(lengths)]
        if not sizes or min(sizes) == 0:
            fail(f"chains {group} are missing or empty")
        elif max(sizes) - min(sizes) > rules["chain_spread"] * max(sizes):
            fail(f"chain lengths {sizes} differ by more than {rules['chain_spread'] * 100:.0f}%")

    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        fail("scan_en is missing or open")
        return
    reached = set()
    pending = [enable.getNet()]
    while pending:
        net = pending.pop()
        for iterm in loads(net):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("BUF", "HB")):
                pending.append(next(term for term in inst.getITerms() if term.isOutputSignal()).getNet())
            else:
                reached.add((inst.getName(), iterm.getMTerm().getName()))
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("SDF", "ICG")) and (inst.getName(), "SE") not in reached:
            fail(f"SE of {inst.getName()} ({master}) is not driven by scan_en")
            break


# ROUTING LAYERS
def check_layers(block, level, settings):
    rules = LEVELS[level]
    top = settings.get("MAX_ROUTING_LAYER")
    if top != rules["top_layer"]:
        fail(f"MAX_ROUTING_LAYER is {top}, not {rules['top_layer']}")
    if layer_number(settings.get("MIN_ROUTING_LAYER", "")) is None:
        fail("MIN_ROUTING_LAYER is not set")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                limit = rules["top_supply_layer"] if bterm.getSigType() in ("POWER", "GROUND") else top
                if number is None or number > layer_number(limit):
                    fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above {limit}")
                    break
    supply_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    supply_layers.add(layer.getName())
    high = [name for name in supply_layers if layer_number(name) > layer_number(rules["top_supply_layer"])]
    if high:
        fail(f"supply wires on {sorted(high)}, above {rules['top_supply_layer']}")
    note(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {top}, supply wires on {sorted(supply_layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--block-chain", action="append", default=[],
                        help="MASTER=FLOPS for a hardened block on the chains")
    args = parser.parse_args()

    settings = read_config(args.config)
    block_chains = {}
    for item in args.block_chain:
        master, _, count = item.partition("=")
        block_chains[master] = int(count)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()

    print(f"check_floorplan: {args.level} in {args.odb}")
    check_utilization(block, args.level)
    check_outline(block, args.level)
    check_macros(block, settings)
    check_pins(block, args.level)
    check_chains(block, args.level, block_chains)
    check_layers(block, args.level, settings)
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
