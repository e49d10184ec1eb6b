import collections
import os
import sys

import odb


# routed length by layer and direction, and the wire's extent
def routed_lengths(wire, dbu):
    lengths = collections.Counter()
    extent = [None, None, None, None]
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
            for index, value, pick in ((0, box.xMin(), min), (1, box.yMin(), min), (2, box.xMax(), max), (3, box.yMax(), max)):
                extent[index] = value if extent[index] is None else pick(extent[index], value)
    return lengths, extent


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})"


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


# the logic ahead of a chain of buffers, and the logic or ports beyond it
def source(net):
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "port " + ", ".join(bterm.getName() for bterm in net.getBTerms())
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return pin_name(drivers[0])
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        net = inputs[0].getNet()
    return "buffer chain"


# registers, SRAMs and ports reached through logic, at most 300 cells deep
def sinks(net):
    found = set()
    seen = set()
    stack = [net]
    while stack and len(seen) < 300:
        net = stack.pop()
        found.update("port " + bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            master = inst.getMaster()
            if master.isSequential() or master.isBlock():
                found.add(inst.getName())
            elif master.getName() != "sg13g2_antennanp":
                stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
    return sorted(found)


def module(name):
    name = name.replace("port ", "")
    return name.rsplit(".", 1)[0] if "." in name else name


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
        lengths, box = routed_lengths(wire, dbu)
        if box[1] is None or box[1] < middle:
            continue
        horizontal = sum(value for (layer, direction), value in lengths.items() if direction == "horizontal")
        if horizontal < minimum:
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        driver = pin_name(drivers[0]) if drivers else ", ".join(bterm.getName() for bterm in net.getBTerms()) + " (port)"
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        layers = " ".join(f"{layer}:{value:.0f}" for (layer, direction), value in sorted(lengths.items()) if direction == "horizontal")
        rows.append((horizontal, sum(lengths.values()), net, driver, loads, layers, box, source(net), sinks(net)))

    rows.sort(key=lambda row: -row[0])
    print(f"nets in the north half of {database} with at least {minimum:.0f} um of horizontal wire: {len(rows)}")
    print("net | driver | loads | wire um | horizontal um | horizontal by layer | x span um | logic source | logic sinks")
    for horizontal, total, net, driver, loads, layers, box, start, ends in rows:
        print(f"{net.getName()} | {driver} | {len(loads)} | {total:.0f} | {horizontal:.0f} | {layers} | "
              f"{box[0] / dbu:.0f} to {box[2] / dbu:.0f} | {start} | {', '.join(ends[:3])}{' ...' if len(ends) > 3 else ''}")

    # by the modules at both ends
    groups = collections.Counter()
    lengths_of = collections.Counter()
    for horizontal, total, net, driver, loads, layers, box, start, ends in rows:
        key = f"{module(start.split('/')[0])} -> {', '.join(sorted({module(end) for end in ends}))}"
        groups[key] += 1
        lengths_of[key] += horizontal
    print()
    print("by the modules at both ends: nets, horizontal um")
    for key, count in groups.most_common():
        print(f"{count:5d} {lengths_of[key]:9.0f}  {key}")


if __name__ == "__main__":
    main()
