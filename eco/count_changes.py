import argparse
import os
import re
import sys

import odb

SHOWN = 10


def read_block(path):
    # read_db aborts the whole process on a missing file, so test it first
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"error: cannot read {path}", file=sys.stderr)
        sys.exit(2)
    database = odb.read_db(odb.dbDatabase.create(), path)
    chip = database.getChip() if database else None
    if chip is None or chip.getBlock() is None:
        print(f"error: {path} holds no block", file=sys.stderr)
        sys.exit(2)
    return chip.getBlock()


def place(inst):
    x, y = inst.getLocation()
    return x, y, inst.getOrient()


# Fill and decap cells are left out of the counts, since every round removes
# and inserts them again.
def counted_cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}


def registers(block):
    return {
        inst.getName(): re.sub(r"_\d+$", "", inst.getMaster().getName())
        for inst in block.getInsts()
        if inst.getMaster().isSequential() and inst.getMaster().getType() != "BLOCK"
    }


# Spare cells stay as placed for the next change in metal: each keeps its
# master, place, status and the net on every pin.
def spares(block):
    found = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            nets = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
                                for iterm in inst.getITerms()))
            found[inst.getName()] = (inst.getMaster().getName(), *place(inst), inst.getPlacementStatus(), nets)
    return found


def macros(block):
    return {
        inst.getName(): (inst.getMaster().getName(), *place(inst), inst.getPlacementStatus())
        for inst in block.getInsts()
        if inst.getMaster().getType() == "BLOCK"
    }


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = (bterm.getIoType(), tuple(sorted(boxes)))
    return shapes


def pin_order(block, shapes):
    die = block.getDieArea()
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (_, boxes) in shapes.items():
        if block.findBTerm(name).getSigType() in ("POWER", "GROUND"):
            continue
        if not boxes:
            edges.setdefault("unplaced", []).append((0, name))
            continue
        _, x_min, y_min, x_max, y_max = boxes[0]
        x = (x_min + x_max) // 2
        y = (y_min + y_max) // 2
        distance = {
            "west": x - die.xMin(),
            "east": die.xMax() - x,
            "south": y - die.yMin(),
            "north": die.yMax() - y,
        }
        edge = min(distance, key=distance.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    return {
        "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
        "core": (core.xMin(), core.yMin(), core.xMax(), core.yMax()),
    }


# Clock nets are those marked CLOCK and every net on a clock pin. A tree cell
# drives a clock net, or is a combinational cell hanging on one, which also
# takes in the tree builder's dummy loads.
def clock_tree(block):
    clock_pins = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK":
                net = iterm.getNet()
                clock_pins[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = net.getName() if net else None
    nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    nets.update(name for name in clock_pins.values() if name)

    cells = {}
    for name in nets:
        for iterm in block.findNet(name).getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            sink = master.isSequential() or master.getType() == "BLOCK"
            if iterm.isOutputSignal() or not sink:
                cells[inst.getName()] = (master.getName(), *place(inst))
    return nets, cells, clock_pins


def differences(base, eco):
    found = [f"missing {name}" for name in sorted(base.keys() - eco.keys())]
    found += [f"added {name}" for name in sorted(eco.keys() - base.keys())]
    found += [f"{name}: {base[name]} -> {eco[name]}" for name in sorted(base.keys() & eco.keys()) if base[name] != eco[name]]
    return found


def report(label, found, summary, empty):
    if empty:
        print(f"{label:<16} FAIL  nothing found in the base database")
        return False
    print(f"{label:<16} {'FAIL' if found else 'PASS'}  {summary}")
    for line in found[:SHOWN]:
        print(f"{'':<22}{line}")
    if len(found) > SHOWN:
        print(f"{'':<22}and {len(found) - SHOWN} more")
    return not found


def main():
    parser = argparse.ArgumentParser(description="Changes of an ECO database against its base database.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=1500, help="most cells added and moved together")
    arguments = parser.parse_args()

    base = read_block(arguments.base)
    eco = read_block(arguments.eco)
    microns = base.getDbUnitsPerMicron()
    print(f"base             {arguments.base}")
    print(f"eco              {arguments.eco}")
    print()

    # cell changes
    base_cells = counted_cells(base)
    eco_cells = counted_cells(eco)
    common = base_cells.keys() & eco_cells.keys()
    added = len(eco_cells.keys() - common)
    removed = len(base_cells.keys() - common)
    moved = sum(place(base_cells[name]) != place(eco_cells[name]) for name in common)
    resized = sum(base_cells[name].getMaster().getName() != eco_cells[name].getMaster().getName() for name in common)
    base_spacers = len(base.getInsts()) - len(base_cells)
    eco_spacers = len(eco.getInsts()) - len(eco_cells)
    print(f"cells added      {added}")
    print(f"cells removed    {removed}")
    print(f"cells moved      {moved}")
    print(f"cells resized    {resized}")
    print(f"fill and decap   {base_spacers} in the base, {eco_spacers} in the ECO, not counted")
    print()

    # frozen items
    passed = []
    base_registers = registers(base)
    passed.append(report("flops", differences(base_registers, registers(eco)),
                         f"{len(base_registers)} sequential instances, name and master family", not base_registers))

    base_spares = spares(base)
    passed.append(report("spares", differences(base_spares, spares(eco)),
                         f"{len(base_spares)} spare cells, master, place, status and nets", not base_spares))

    base_macros = macros(base)
    passed.append(report("macros", differences(base_macros, macros(eco)),
                         f"{len(base_macros)} macros, master, place and status", not base_macros))

    base_pins = pins(base)
    eco_pins = pins(eco)
    passed.append(report("pins", differences(base_pins, eco_pins),
                         f"{len(base_pins)} pins, direction, layer and shape", not base_pins))

    base_order = pin_order(base, base_pins)
    eco_order = pin_order(eco, eco_pins)
    order_found = []
    for edge in sorted(base_order.keys() | eco_order.keys()):
        base_names = base_order.get(edge, [])
        eco_names = eco_order.get(edge, [])
        if base_names != eco_names:
            position = next((index for index, pair in enumerate(zip(base_names, eco_names)) if pair[0] != pair[1]),
                            min(len(base_names), len(eco_names)))
            base_name = base_names[position] if position < len(base_names) else "end"
            eco_name = eco_names[position] if position < len(eco_names) else "end"
            order_found.append(f"{edge} edge, position {position}: {base_name} -> {eco_name}")
    sides = ", ".join(f"{edge} {len(names)}" for edge, names in base_order.items())
    passed.append(report("pin order", order_found, sides, not base_pins))

    base_outline = outline(base)
    die = base_outline["die"]
    passed.append(report("outline", differences(base_outline, outline(eco)),
                         f"die {(die[2] - die[0]) / microns:g} x {(die[3] - die[1]) / microns:g} um, and core", False))

    base_nets, base_tree, base_clock_pins = clock_tree(base)
    _, eco_tree, eco_clock_pins = clock_tree(eco)
    tree_found = differences(base_tree, eco_tree) + differences(base_clock_pins, eco_clock_pins)
    passed.append(report("clock tree", tree_found,
                         f"{len(base_tree)} cells on {len(base_nets)} nets, {len(base_clock_pins)} clock pins",
                         not base_tree))

    within = added + moved <= arguments.limit
    passed.append(within)
    print(f"{'limit':<16} {'PASS' if within else 'FAIL'}  added and moved {added + moved}, at most {arguments.limit}")

    print()
    print("COUNT PASS" if all(passed) else "COUNT FAIL")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
