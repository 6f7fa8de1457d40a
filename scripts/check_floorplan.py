"""Floorplan and scan check of a placed level against the flow settings and the specification's targets.

Run inside OpenROAD:
  openroad -python -exit scripts/check_floorplan.py --level top --odb build/top/results/3_place.odb \
      --settings flow/top/config.mk --chains 72
It prints one line per item and exits 1 on any failure.
"""

import argparse
import re
import sys

import odb

# utilization window (percent) and top routing layer of each level
LEVELS = {
    "slice": {"utilization": (47.0, 55.0), "max_layer": "M5", "supply_layer": "M5", "halo": 2.0},
    # the high-dynamics revision's slice, in the same outline: 55% planned
    "slice_hd": {"utilization": (51.0, 59.0), "max_layer": "M5", "supply_layer": "M5", "halo": 2.0},
    "top": {"utilization": (0.0, 70.0), "max_layer": "M7", "supply_layer": "M9", "halo": 2.0},
}
NOT_PLACED_CELLS = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def read_settings(path):
    """Plain assignments of a make fragment; values that hold a make reference are left out."""
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match[2]:
                settings[match[1]] = match[2]
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(boxes):
    """Area of a union of (x1, y1, x2, y2) boxes, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    return (max(box[0], core.xMin()), max(box[1], core.yMin()), min(box[2], core.xMax()), min(box[3], core.yMax()))


def check_utilization(block, level, report):
    core = block.getCoreArea()
    halo = round(LEVELS[level]["halo"] * block.getDbUnitsPerMicron())
    taken = []
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            own = inst.getHalo()
            grow = (own.xMin(), own.yMin(), own.xMax(), own.yMax()) if own else (halo,) * 4
            taken.append(clip((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]), core))
        elif not NOT_PLACED_CELLS.match(master.getName()):
            cell_area += master.getWidth() * master.getHeight()
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            taken.append(clip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core))
    taken = [box for box in taken if box[2] > box[0] and box[3] > box[1]]
    free = core.dx() * core.dy() - union_area(taken)
    percent = 100.0 * cell_area / free if free > 0 else float("inf")
    low, high = LEVELS[level]["utilization"]
    micron2 = block.getDbUnitsPerMicron() ** 2
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% ({cell_area / micron2:.0f} um2 of cells over {free / micron2:.0f} um2 of core "
                f"less macros, halos and blockages; target {low:g} to {high:g}%)")


def check_keepouts(block, level, report):
    """No row and no standard cell within the halo of a macro."""
    halo = round(LEVELS[level]["halo"] * block.getDbUnitsPerMicron()) - 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item("keepouts/macros", bool(macros), f"{len(macros)} macros")
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))

    def overlaps(box, zone):
        return box.xMin() < zone[2] and box.xMax() > zone[0] and box.yMin() < zone[3] and box.yMax() > zone[1]

    rows = [name for name, zone in zones if any(overlaps(row.getBBox(), zone) for row in block.getRows())]
    report.item("keepouts/rows", not rows, "rows enter the halo of " + ", ".join(rows) if rows else "rows are cut at every macro's halo")
    cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(overlaps(inst.getBBox(), zone) for _, zone in zones)]
    report.item("keepouts/cells", not cells, f"{len(cells)} cells inside a macro's halo, e.g. {cells[:3]}" if cells else "no cell inside a halo")


def check_macros_legal(block, report):
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    faults = []
    for inst in macros:
        box = inst.getBBox()
        if str(inst.getPlacementStatus()) not in ("PLACED", "LOCKED", "FIRM", "FIXED", "COVER"):
            faults.append(f"{inst.getName()} not placed")
        elif not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"{inst.getName()} outside the core")
        elif box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{inst.getName()} off the manufacturing grid")
    for index, one in enumerate(macros):
        for other in macros[index + 1:]:
            a, b = one.getBBox(), other.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"{one.getName()} overlaps {other.getName()}")
    report.item("macros/legal", not faults, "; ".join(faults[:4]) if faults else f"{len(macros)} macros placed inside the core, apart")


def check_supply(block, report):
    """Every supply pin of every instance is on a supply net of its kind, and each supply net has a grid."""
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.item("supply/pins", not loose, f"{len(loose)} supply pins off their nets, e.g. {loose[:3]}" if loose else "every supply pin is on its net")
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    bare = [net.getName() for net in nets if not net.getSWires()]
    report.item("supply/grid", bool(nets) and not bare, f"supply nets without a grid: {bare}" if bare or not nets else
                f"{', '.join(net.getName() for net in nets)} have a grid")


def pin_places(block):
    """{port: (edge, x, y)} in um for each placed signal port."""
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if str(bterm.getFirstPinPlacementStatus()) not in ("PLACED", "LOCKED", "FIRM", "FIXED", "COVER"):
            places[bterm.getName()] = (None, None, None)
            continue
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        gaps = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        places[bterm.getName()] = (min(gaps, key=gaps.get), microns(block, x), microns(block, y))
    return places


def check_pin_sides(block, sides, report):
    places = pin_places(block)
    unplaced = [name for name, place in places.items() if place[0] is None]
    report.item("pins/placed", not unplaced, f"{len(unplaced)} ports unplaced, e.g. {unplaced[:3]}" if unplaced else f"{len(places)} ports placed")
    claimed = set()
    for pattern, edge in sides:
        names = [name for name in places if re.fullmatch(pattern, name) and name not in claimed]
        claimed.update(names)
        wrong = [name for name in names if places[name][0] != edge]
        report.item(f"pins/{pattern}", bool(names) and not wrong,
                    f"{len(names)} ports, off the {edge} edge: {wrong[:4]}" if wrong or not names else f"{len(names)} ports on the {edge} edge")
    rest = sorted(set(places) - claimed)
    report.item("pins/rest", not rest, f"ports with no stated edge: {rest[:6]}" if rest else "every port has its edge")
    return places


def macro_pin_side(block, inst):
    """east or west: where the macro's signal pins lie against its centre."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return None
    transform = inst.getTransform()
    points = []
    for x in xs:
        point = odb.Point(int(x), 0)
        transform.apply(point)
        points.append(point.getX())
    return "east" if sum(points) / len(points) > centre else "west"


def check_top(block, report):
    places = check_pin_sides(block, [
        (r"jtx_.*", "east"), (r"s_axis_scn_.*", "west"), (r"tb_.*", "west"),
        (r"s_axil_.*", "north"), (r"scan_.*", "north"), (r"clk|rst_n", "south")], report)
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "csyn_slice"),
                    key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    report.item("macros/slices", len(slices) == 8, f"{len(slices)} csyn_slice instances")
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
    wrong = []
    for inst in slices:
        box = inst.getBBox()
        wanted = "R0" if (box.yMin() + box.yMax()) / 2 > middle else "MX"
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} {inst.getOrient()} (wanted {wanted})")
    report.item("macros/orientation", bool(slices) and not wrong, "; ".join(wrong) if wrong else "top row R0, bottom row MX")
    columns = sorted({inst.getBBox().xMin() for inst in slices})
    if len(columns) == 4:
        edges = {inst.getBBox().xMin(): inst.getBBox().xMax() for inst in slices}
        low, high = microns(block, edges[columns[1]]), microns(block, columns[2])
        outside = [name for name in ("clk", "rst_n") if not (places.get(name, (None, None))[1] or -1) or not low <= places[name][1] <= high]
        report.item("pins/clock_channel", not outside,
                    f"{outside} outside the middle vertical channel ({low:.2f} to {high:.2f} um)" if outside else
                    f"clk and rst_n in the middle vertical channel ({low:.2f} to {high:.2f} um)")
    else:
        report.item("pins/clock_channel", False, f"the slices stand in {len(columns)} columns, not 4")


def check_slice(block, report):
    places = check_pin_sides(block, [(r".*", "south")], report)
    die = block.getDieArea()
    width = microns(block, die.dx())
    update = [places[name][1] for name in places if name.startswith("upd_") and places[name][1] is not None]
    sample = [places[name][1] for name in places if name.startswith("smp_") and places[name][1] is not None]
    clock = places.get("clk", (None, None, None))[1]
    ok = update and sample and clock is not None and max(update) < width / 2 < min(sample) and width / 3 < clock < 2 * width / 3
    report.item("pins/order", bool(ok), "update pins west, sample pins east, clk in the middle" if ok else
                f"update {min(update, default=0):.1f}-{max(update, default=0):.1f}, sample {min(sample, default=0):.1f}-"
                f"{max(sample, default=0):.1f}, clk {clock} um")
    contexts = sorted((inst for inst in block.getInsts() if re.search(r"u_ctx[0-3]", inst.getName()) and inst.getMaster().isBlock()),
                      key=lambda inst: inst.getBBox().xMin())
    navigation = [inst for inst in block.getInsts() if re.search(r"u_nav", inst.getName()) and inst.getMaster().isBlock()]
    report.item("macros/count", len(contexts) == 4 and len(navigation) == 1, f"{len(contexts)} context and {len(navigation)} navigation macros")
    wanted = [(inst, "east") for inst in navigation + contexts[:2]] + [(inst, "west") for inst in contexts[2:]]
    wrong = [f"{inst.getName()} pins {macro_pin_side(block, inst)} ({inst.getOrient()})" for inst, side in wanted
             if macro_pin_side(block, inst) != side]
    report.item("macros/orientation", not wrong and bool(wanted), "; ".join(wrong) if wrong else
                "navigation pins east, west context stack mirrored with pins east, east stack pins west")


def wire_layers(wire):
    """Layers that a routed wire uses, read with the wire decoder."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
    return layers


def check_layers(block, level, settings, report):
    wanted = LEVELS[level]["max_layer"]
    given = settings.get("MAX_ROUTING_LAYER")
    report.item("layers/setting", given == wanted, f"MAX_ROUTING_LAYER is {given} (the specification's {wanted})")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(wanted).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        if any(layer.getRoutingLevel() > top for layer in wire_layers(wire)):
            high.add(net.getName())
    report.item("layers/signals", not high, f"signals above {wanted}: {sorted(high)[:4]}" if high else f"no signal pin or wire above {wanted}")
    supply_top = tech.findLayer(LEVELS[level]["supply_layer"]).getRoutingLevel()
    levels = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    levels.add(box.getTechLayer().getRoutingLevel())
    highest = max(levels, default=0)
    report.item("layers/supply", highest == supply_top,
                f"supply wires reach routing level {highest}, the specification's {LEVELS[level]['supply_layer']} is {supply_top}")


def check_scan(block, chains, report):
    scan, plain = 0, []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name):
            scan += 1
        elif PLAIN_FLOP.match(name):
            plain.append(inst.getName())
    report.item("scan/flops", scan > 0 and not plain, f"{scan} scan flops, {len(plain)} plain flops {plain[:3]}")

    stitched = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        nets, seen, found = [bterm.getNet()], set(), False
        while nets and not found:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                    found = True
                elif iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                    found = True
                elif PASS_THROUGH.match(master) and iterm.isInputSignal():
                    nets += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal() and other.getNet()]
        stitched += found
    report.item("scan/chains", stitched == chains, f"{stitched} of {chains} scan inputs reach a scan flop or a slice's scan input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow/*/config.mk")
    parser.add_argument("--chains", type=int, required=True, help="chains expected stitched")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    settings = read_settings(arguments.settings)
    report = Report()

    check_utilization(block, arguments.level, report)
    check_keepouts(block, arguments.level, report)
    check_macros_legal(block, report)
    check_supply(block, report)
    if arguments.level == "top":
        check_top(block, report)
    else:
        check_slice(block, report)
    check_layers(block, arguments.level, settings, report)
    check_scan(block, arguments.chains, report)

    print(f"floorplan check {arguments.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
