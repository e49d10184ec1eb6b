#!/usr/bin/env python3
"""Runs a stricter copy of the kit's antenna deck on a GDS and names the net of every place over the limit."""

import argparse
import math
import os
import re
import subprocess
import sys
import time
import traceback

LIMIT = 200.0
TOLERANCE = 220.0
GROUP_DISTANCE = 10.0
OTHERS_NAMED = 20

# cumulative ratio behind each category of the deck
RATIO_OF = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

# kit layers for the trace through a macro
GATPOLY = (5, 0)
ACTIV = (1, 0)
CONDUCTORS = [
    ("Cont", (6, 0)),
    ("Metal1", (8, 0)),
    ("Via1", (19, 0)),
    ("Metal2", (10, 0)),
    ("Via2", (29, 0)),
    ("Metal3", (30, 0)),
    ("Via3", (49, 0)),
    ("Metal4", (50, 0)),
    ("Via4", (66, 0)),
    ("Metal5", (67, 0)),
    ("TopVia1", (125, 0)),
    ("TopMetal1", (126, 0)),
    ("TopVia2", (133, 0)),
    ("TopMetal2", (134, 0)),
]


class CheckError(Exception):
    pass


def reexecute():
    """Plain Python has no odb: run this file again inside OpenROAD's Python."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)


def write_deck(path):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CheckError(f"{kit_deck} not found")

    # These edits clear the deck's diode flag and set a layer's ratio to zero
    # only where a diode joins the net at or below that layer, so a diode that
    # only a higher metal joins gets no credit.
    edits = ["-e", r"s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
                   r"s/area(#{var})/area(d) > 0.16 ? 0 : &/",
             "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|"]
    with open(path, "w") as deck:
        subprocess.run(["sed"] + edits + [kit_deck], stdout=deck, check=True)

    # A newer kit deck that no longer matches an edit would silently give the
    # stock rule, so every edit must have landed exactly once.
    text = open(path).read()
    expected = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})",
                f"script_dir = '{deck_dir}'"]
    missing = [pattern for pattern in expected if text.count(pattern) != 1]
    if missing:
        raise CheckError(f"the kit's antenna.drc no longer takes the strict edits ({', '.join(missing)})")


def run_deck(deck, gds, top, report, log_path, threads, timeout):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout timed out after {timeout} s ({log_path})")
    seconds = time.monotonic() - start

    # klayout can exit with status 0 after a script error (a report that it
    # could not write), so its log is read too.
    errors = [line.strip() for line in open(log_path, errors="replace") if line.startswith("ERROR")]
    if result.returncode != 0:
        raise CheckError(f"klayout exit status {result.returncode} ({log_path})")
    if errors:
        raise CheckError(f"klayout: {errors[0]} ({log_path})")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report ({log_path})")
    return seconds


def placements(layout, cell_index, top_index, known):
    """Every transformation of a cell into the top cell, in database units."""
    import klayout.db as kdb

    if cell_index == top_index:
        return [kdb.ICplxTrans()]
    if cell_index not in known:
        found = []
        for parent in layout.cell(cell_index).each_parent_inst():
            array = parent.child_inst().cell_inst
            for upper in placements(layout, parent.parent_cell_index(), top_index, known):
                found += [upper * element for element in array.each_cplx_trans()]
        known[cell_index] = found
    return known[cell_index]


def read_markers(report, gds, top):
    import klayout.db as kdb
    import klayout.rdb as krdb

    database = krdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"report {report} does not parse: {error}")
    if database.top_cell_name != top:
        raise CheckError(f"report top cell is {database.top_cell_name!r}, not {top}")

    markers = []
    inside = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name().strip("'")
        cell = database.cell_by_id(item.cell_id()).name()
        shapes = []
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(kdb.DPolygon(value.box()))
            elif value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
        if not shapes:
            raise CheckError(f"{category} marker without a shape in {report}")
        for shape in shapes:
            (markers if cell == top else inside).append((category, shape, values, cell))
    if not inside:
        return [(category, shape, values) for category, shape, values, _ in markers]

    # The report gives a cell one reference only, however often it is placed,
    # so a marker inside a cell is placed from the GDS at every instance.
    layout = kdb.Layout()
    layout.read(gds)
    known = {}
    for category, shape, values, cell in inside:
        if not layout.has_cell(cell) or not layout.has_cell(top):
            raise CheckError(f"report cell {cell} is not in {gds}")
        transforms = placements(layout, layout.cell(cell).cell_index(), layout.cell(top).cell_index(), known)
        if not transforms:
            raise CheckError(f"report cell {cell} is not placed under {top}")
        for transform in transforms:
            placed = shape.to_itype(layout.dbu).transformed(transform).to_dtype(layout.dbu)
            markers.append((category, placed, values, top))
    return [(category, shape, values) for category, shape, values, _ in markers]


def marker_ratio(category, values):
    rule, _, layer = category.partition("_")
    name = RATIO_OF.get(layer)
    if name is None or name not in values:
        raise CheckError(f"{category} marker without its ratio ({', '.join(sorted(values)) or 'no values'})")
    ratio = values[name]
    if not math.isfinite(ratio):
        raise CheckError(f"{category} marker with ratio {ratio}")
    return ratio


def layer_order(category):
    return list(RATIO_OF).index(category.partition("_")[2])


def group_places(markers):
    """Gate shapes of one net carry the same ratios: those near each other make one place."""
    shapes = {}
    for category, shape, values in markers:
        ratio = marker_ratio(category, values)
        key = (str(shape), tuple(sorted((name, value) for name, value in values.items() if name.endswith("_ratio"))))
        entry = shapes.setdefault(key, {"shape": shape, "values": values, "ratio": ratio, "rule": category})
        entry["ratio"] = max(entry["ratio"], ratio)
        if layer_order(category) < layer_order(entry["rule"]):
            entry["rule"] = category

    by_net = {}
    for (_, net_key), entry in shapes.items():
        by_net.setdefault(net_key, []).append(entry)

    places = []
    for entries in by_net.values():
        clusters = []
        for entry in entries:
            box = entry["shape"].bbox()
            near = [cluster for cluster in clusters
                    if cluster["box"].enlarged(GROUP_DISTANCE, GROUP_DISTANCE).overlaps(box)]
            merged = {"box": box, "shapes": [entry["shape"]], "ratio": entry["ratio"], "rule": entry["rule"]}
            for cluster in near:
                clusters.remove(cluster)
                merged["box"] = merged["box"] + cluster["box"]
                merged["shapes"] += cluster["shapes"]
                merged["ratio"] = max(merged["ratio"], cluster["ratio"])
                if layer_order(cluster["rule"]) < layer_order(merged["rule"]):
                    merged["rule"] = cluster["rule"]
            clusters.append(merged)
        places += clusters
    return sorted(places, key=lambda place: -place["ratio"])


class Nets:
    """The top-level net at a gate, traced through the macro's layout where the trace connects."""

    def __init__(self, odb_path, gds, top, threads):
        import odb

        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, odb_path)
        self.block = self.database.getChip().getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.gds = gds
        self.top = top
        self.threads = threads
        self.layout = None
        self.extractions = {}

    def instances_at(self, point):
        x = int(round(point.x * self.units))
        y = int(round(point.y * self.units))
        found = []
        for inst in self.block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                found.append(inst)
        return sorted(found, key=lambda inst: not inst.getMaster().isBlock())

    def signal_terms(self, inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() in ("INPUT", "INOUT")
                and iterm.getMTerm().getMPins()]

    def nearest(self, inst, point):
        best = None
        for iterm in self.signal_terms(inst):
            box = iterm.getBBox()
            dx = max(box.xMin() / self.units - point.x, 0.0, point.x - box.xMax() / self.units)
            dy = max(box.yMin() / self.units - point.y, 0.0, point.y - box.yMax() / self.units)
            distance = math.hypot(dx, dy)
            if best is None or distance < best[0]:
                best = (distance, iterm)
        return best[1] if best else None

    def extraction(self, cell):
        import klayout.db as kdb

        if cell.name in self.extractions:
            return self.extractions[cell.name]
        layout = self.layout
        l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
        l2n.threads = self.threads
        poly = l2n.make_layer(layout.layer(*GATPOLY), "poly")
        diffusion = l2n.make_layer(layout.layer(*ACTIV), "activ") - poly
        l2n.register(diffusion, "diffusion")
        conductors = [(name, l2n.make_layer(layout.layer(*number), name)) for name, number in CONDUCTORS]
        l2n.connect(poly)
        l2n.connect(diffusion)
        l2n.connect(poly, conductors[0][1])
        l2n.connect(diffusion, conductors[0][1])
        for (_, lower), (_, upper) in zip(conductors, conductors[1:]):
            l2n.connect(lower)
            l2n.connect(lower, upper)
        l2n.connect(conductors[-1][1])
        l2n.extract_netlist()
        self.extractions[cell.name] = (l2n, poly, dict(conductors))
        return self.extractions[cell.name]

    def trace(self, inst, gate):
        """Pins of the instance that the gate's net reaches inside the macro's layout."""
        import klayout.db as kdb

        if self.layout is None:
            self.layout = kdb.Layout()
            self.layout.read(self.gds)
        layout = self.layout
        name = inst.getMaster().getName()
        if not layout.has_cell(name):
            return []
        cell = layout.cell(name)
        point = gate.bbox().center()
        placements = [placed for placed in layout.cell(self.top).each_overlapping_inst(kdb.DBox(point, point))
                      if placed.cell.name == name]
        if len(placements) != 1:
            return []
        inner = placements[0].dcplx_trans.inverted() * point

        l2n, poly, conductors = self.extraction(cell)
        net = l2n.probe_net(poly, inner)
        if net is None:
            return []

        def reaches(iterm):
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in conductors:
                        continue
                    pin = kdb.DBox(box.xMin() / self.units, box.yMin() / self.units,
                                   box.xMax() / self.units, box.yMax() / self.units)
                    shapes = l2n.shapes_of_net(net, conductors[layer.getName()], True)
                    if not shapes.interacting(kdb.Region(pin.to_itype(layout.dbu))).is_empty():
                        return True
            return False

        return [iterm for iterm in self.signal_terms(inst) if reaches(iterm)]

    def describe(self, place):
        center = place["box"].center()
        instances = self.instances_at(center)
        if not instances:
            return "no instance here"
        for inst in instances:
            try:
                pins = self.trace(inst, place["shapes"][0])
            except Exception as error:
                print(f"trace in {inst.getName()} failed: {error}", flush=True)
                pins = []
            if pins:
                names = ", ".join(f"{self.net_name(iterm)} at {iterm.getMTerm().getName()}" for iterm in pins)
                return f"net {names} of {inst.getName()} (traced)"
        inst = instances[0]
        iterm = self.nearest(inst, center)
        if iterm is None:
            return f"in {inst.getName()}, no signal pin"
        return f"net {self.net_name(iterm)} at nearest pin {iterm.getMTerm().getName()} of {inst.getName()}"

    @staticmethod
    def net_name(iterm):
        net = iterm.getNet()
        return net.getName() if net else "(unconnected)"


def check(arguments):
    for path in (arguments.gds, arguments.odb):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{path} not found")
    out = arguments.out
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "klayout.log")
    write_deck(deck)

    seconds = run_deck(deck, os.path.abspath(arguments.gds), arguments.top, os.path.abspath(report), log,
                       arguments.threads, arguments.timeout)
    markers = read_markers(report, arguments.gds, arguments.top)

    # Only the cumulative metal rule has a tolerance. A marker of any other
    # rule fails as it stands.
    metal = [marker for marker in markers if re.match(r"Ant\.[be]_", marker[0])]
    others = [marker for marker in markers if not re.match(r"Ant\.[be]_", marker[0])]
    places = group_places(metal)
    listed = [place for place in places if place["ratio"] >= LIMIT]
    nets = Nets(arguments.odb, arguments.gds, arguments.top, arguments.threads) if listed or others else None

    lines = []
    for place in listed:
        center = place["box"].center()
        band = f"over {TOLERANCE:.0f}" if place["ratio"] > TOLERANCE else f"over {LIMIT:.0f}"
        shapes = f"{len(place['shapes'])} gate shape" + ("s" if len(place["shapes"]) != 1 else "")
        lines.append(f"{place['rule']:<16} ({center.x:.2f}, {center.y:.2f}) um  ratio {place['ratio']:.1f}  {band}  "
                     f"{shapes}  {nets.describe(place)}")

    # Nets are named for the first markers of other rules only, since each
    # search runs over every instance.
    for category, shape, values in others[:OTHERS_NAMED]:
        center = shape.bbox().center()
        ratio = values.get(RATIO_OF.get(category.partition("_")[2], ""), None)
        text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        lines.append(f"{category:<16} ({center.x:.2f}, {center.y:.2f}) um  {text}  no tolerance  "
                     f"{nets.describe({'box': shape.bbox(), 'shapes': [shape]})}")
    if len(others) > OTHERS_NAMED:
        lines.append(f"{len(others) - OTHERS_NAMED} more markers of other rules in {report}")

    over = [place for place in listed if place["ratio"] > TOLERANCE]
    noun = "place" if len(listed) == 1 else "places"
    summary = f"strict antenna: {len(listed)} {noun} over {LIMIT:.0f}, {len(over)} over {TOLERANCE:.0f}"
    if others:
        summary += f", {len(others)} markers of other rules"
    if listed:
        worst = listed[0]
        center = worst["box"].center()
        summary += f", worst {worst['ratio']:.1f} at ({center.x:.0f}, {center.y:.0f}) um"
    summary += f"; deck {seconds:.0f} s on {arguments.threads} threads"
    return lines, summary, not over and not others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("odb", help="final database of the same layout, for net names")
    parser.add_argument("out", help="folder for the deck, its report and log, and the summary")
    parser.add_argument("--top", default="sts")
    parser.add_argument("--threads", type=int, default=len(os.sched_getaffinity(0)))
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    arguments = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        reexecute()

    os.makedirs(arguments.out, exist_ok=True)
    summary_path = os.path.join(arguments.out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    try:
        lines, summary, passed = check(arguments)
    except CheckError as error:
        lines, summary, passed = [], f"strict antenna: FAIL, {error}", False
    except Exception as error:
        traceback.print_exc()
        lines, summary, passed = [], f"strict antenna: FAIL, {type(error).__name__}: {error}", False
    for line in lines:
        print(line)
    print(summary)
    with open(summary_path, "w") as output:
        output.write("".join(f"{line}\n" for line in lines + [summary]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
