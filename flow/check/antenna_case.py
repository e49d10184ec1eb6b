#!/usr/bin/env python3
"""Writes a small layout and database that break the strict antenna rule, a bad input for strict_antenna.py."""

import argparse
import os
import subprocess
import sys

TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_tech.lef")
BLOCK = "antenna_case_block"
BLOCK_ORIGIN = (100.0, 50.0)
BLOCK_SIZE = (20.0, 20.0)
WIRE_WIDTH = 0.5
GATE_AREA = 0.5

# kit layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
VIA1 = (19, 0)

# One net is over the tolerance of 220 and one inside it.
# pin, net, gate column in the block, target ratio
NETS = [
    ("A_ADDR[0]", "addr_over_limit", 3.0, 240.0),
    ("A_ADDR[1]", "addr_near_limit", 13.0, 210.0),
]
SPARE_PIN = "A_ADDR[2]"


def reexecute():
    """Plain Python has no odb: run this file again inside OpenROAD's Python."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)


def pin_box(x):
    return (x - 0.4, 9.2, x + 0.4, 10.0)


def block_cell(layout, diode):
    import klayout.db as kdb

    cell = layout.create_cell(BLOCK)

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))

    for _, _, x, _ in NETS:
        # transistor, gate 0.5 x 1.0 um
        box(ACTIV, x - 1.0, 2.0, x + 1.0, 3.0)
        box(GATPOLY, x - 0.25, 1.5, x + 0.25, 4.2)
        box(GATPOLY, x - 0.45, 4.0, x + 0.45, 5.0)
        box(CONT, x - 0.08, 4.42, x + 0.08, 4.58)

        # up to the pin on Metal2
        box(METAL1, x - 0.35, 4.2, x + 0.35, 10.0)
        box(VIA1, x - 0.095, 9.505, x + 0.095, 9.695)
        box(METAL2, *pin_box(x))
        box(METAL2_PIN, *pin_box(x))

        # diffusion diode on Metal1
        if diode:
            box(ACTIV, x + 1.0, 6.0, x + 2.0, 7.0)
            box(CONT, x + 1.42, 6.42, x + 1.58, 6.58)
            box(METAL1, x + 0.35, 6.2, x + 1.8, 6.8)
    return cell


def write_layout(path, diode):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sts")
    block = block_cell(layout, diode)
    top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(*BLOCK_ORIGIN)))

    # block metal below the wire, counted from its shapes
    metal1_area = 0.7 * 5.8
    metal2_pin_area = 0.8 * 0.8
    metal2 = top.shapes(layout.layer(*METAL2))
    for _, _, x, ratio in NETS:
        wire_area = ratio * GATE_AREA - metal1_area - metal2_pin_area
        length = wire_area / WIRE_WIDTH
        left = BLOCK_ORIGIN[0] + x - WIRE_WIDTH / 2
        bottom = BLOCK_ORIGIN[1] + 9.5
        metal2.insert(kdb.DBox(left, bottom, left + WIRE_WIDTH, bottom + length))
    layout.write(path)


def write_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    tech = db.getTech()
    metal2 = tech.findLayer("Metal2")
    library = odb.dbLib.create(db, "antenna_case", tech)

    def dbu(value):
        return int(round(value * 1000))

    master = odb.dbMaster.create(library, BLOCK)
    master.setType("BLOCK")
    master.setWidth(dbu(BLOCK_SIZE[0]))
    master.setHeight(dbu(BLOCK_SIZE[1]))
    pins = [(name, x) for name, _, x, _ in NETS] + [(SPARE_PIN, 18.0)]
    for name, x in pins:
        mterm = odb.dbMTerm.create(master, name, "INPUT", "SIGNAL")
        mpin = odb.dbMPin.create(mterm)
        odb.dbBox.create(mpin, metal2, *[dbu(value) for value in pin_box(x)])
    master.setFrozen()

    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "sts")
    block.setDieArea(odb.Rect(0, 0, dbu(400.0), dbu(400.0)))
    inst = odb.dbInst.create(block, master, "u_block")
    inst.setLocation(dbu(BLOCK_ORIGIN[0]), dbu(BLOCK_ORIGIN[1]))
    inst.setPlacementStatus("FIRM")
    for pin, net_name, _, _ in NETS:
        net = odb.dbNet.create(block, net_name)
        inst.findITerm(pin).connect(net)
    odb.write_db(db, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for sts.gds and sts.odb")
    parser.add_argument("--diode", action="store_true", help="a diode on each net, so that the layout passes")
    arguments = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        reexecute()

    os.makedirs(arguments.out, exist_ok=True)
    write_layout(os.path.join(arguments.out, "sts.gds"), arguments.diode)
    write_database(os.path.join(arguments.out, "sts.odb"))
    print(f"wrote {arguments.out}/sts.gds and sts.odb")


if __name__ == "__main__":
    main()
