import collections
import os
import sys

import odb


def routed_lengths(wire, dbu):
    lengths = collections.Counter()
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            direction = "horizontal" if box.getDX() >= box.getDY() else "vertical"
            lengths[(shape.layer.getName(), direction)] += max(box.getDX(), box.getDY()) / dbu
    return lengths


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})"


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "6_final.odb")
    minimum = float(sys.argv[2]) if len(sys.argv) > 2 else 1000.0
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2

    # nets in the north half with long horizontal wires
    rows = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        box = wire.getBBox()
        if box is None or box.yMin() < middle:
            continue
        lengths = routed_lengths(wire, dbu)
        horizontal = sum(value for (layer, direction), value in lengths.items() if direction == "horizontal")
        if horizontal < minimum:
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        driver = pin_name(drivers[0]) if drivers else ", ".join(bterm.getName() for bterm in net.getBTerms()) + " (port)"
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        layers = " ".join(f"{layer}:{value:.0f}" for (layer, direction), value in sorted(lengths.items()) if direction == "horizontal")
        rows.append((horizontal, sum(lengths.values()), net, driver, loads, layers, box))

    rows.sort(key=lambda row: -row[0])
    print(f"nets in the north half of {database} with at least {minimum:.0f} um of horizontal wire: {len(rows)}")
    print("net | type | driver | loads | wire um | horizontal um | horizontal by layer | x span um")
    for horizontal, total, net, driver, loads, layers, box in rows:
        print(f"{net.getName()} | {net.getSigType()} | {driver} | {len(loads)} | {total:.0f} | {horizontal:.0f} | {layers} | "
              f"{box.xMin() / dbu:.0f} to {box.xMax() / dbu:.0f}")

    # by the module of the driver and of the farthest load
    groups = collections.Counter()
    for horizontal, total, net, driver, loads, layers, box in rows:
        module = driver.split("/")[0].rsplit(".", 1)[0] if "/" in driver else "port"
        groups[module] += 1
    print()
    print("by driving module: " + ", ".join(f"{module} {count}" for module, count in groups.most_common()))


if __name__ == "__main__":
    main()
