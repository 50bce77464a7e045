#!/usr/bin/env python3
"""Hold the cluster's abstract to its layout: pins on their own metal, openings free of metal."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

INTERCONNECT = re.compile(r"^(M[1-9]|V[1-9])$")
OUTLINE = {"BOUNDARY", "DIEAREA"}
REPORT_LIMIT = 10


class Unreadable(Exception):
    pass


def read_layer_map(path):
    text = path.read_text()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable(f"{path}: no layer map")
    layers = {}
    for name, layer, datatype in entries:
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    macro = None
    section = None
    layer = None
    pin = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.rstrip(";").split()
        keyword = fields[0]
        if keyword == "MACRO":
            macro = fields[1]
        elif keyword == "SIZE" and macro:
            size = (float(fields[1]), float(fields[3]))
        elif keyword == "PIN":
            pin = fields[1]
            section = "pin"
            pins.setdefault(pin, [])
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = fields[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            try:
                rect = tuple(float(value) for value in fields[1:5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line") from None
            if len(rect) != 4 or layer is None:
                raise Unreadable(f"{path}:{number}: unparsed line")
            if section == "pin":
                pins[pin].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif keyword in ("POLYGON", "VIA", "PATH") and section in ("pin", "obs"):
            raise Unreadable(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
            section = None
            layer = None
        elif keyword == "END" and section == "obs" and len(fields) == 1:
            section = None
            layer = None
    if macro is None or size is None:
        raise Unreadable(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def read_def_blockages(path):
    dbu = None
    blockages = []
    inside = False
    with path.open() as text:
        for number, line in enumerate(text, 1):
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                continue
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if not inside:
                if line.startswith(("SPECIALNETS", "NETS")):
                    break
                continue
            if line.startswith("END BLOCKAGES"):
                return blockages
            match = re.match(r"\s*- (LAYER (\w+)|PLACEMENT)\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed blockage")
            rect = tuple(int(value) / dbu for value in match.group(3, 4, 5, 6))
            blockages.append((match.group(2) or "placement", rect))
    raise Unreadable(f"{path}: no blockages section")


def count_components(path):
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    with path.open() as text:
        for line in text:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise Unreadable(f"{path}: no components section")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def region_of(rects, dbu):
    region = kdb.Region()
    for x1, y1, x2, y2 in rects:
        region.insert(kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return region.merged()


def where(region, dbu):
    box = region.bbox()
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def own_metal(layout, top, indexes, box, name):
    region = kdb.Region()
    for index in indexes:
        for shape in top.shapes(index).each_overlapping(box):
            if shape.property(1) == name:
                region.insert(shape.polygon)
    return region


def drawn(layout, top, indexes, box):
    region = kdb.Region()
    for index in indexes:
        region.insert(kdb.RecursiveShapeIterator(layout, top, index, box))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    parser.add_argument("--layer-map", type=Path, default=platform / "KLayout/asap7.lyt")
    parser.add_argument("--block", nargs=3, metavar=("CELL", "COPIES", "DEF"),
                        help="a hardened block that the layout must hold merged, each copy with the cells of its DEF")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.lef, args.gds, args.def_path, args.layer_map):
            if not path.is_file():
                raise Unreadable(f"{path} not found")
        layer_map = read_layer_map(args.layer_map)
        macro, size, pins, obstructions = read_lef(args.lef)
        blockages = read_def_blockages(args.def_path)
    except Unreadable as error:
        report.check(False, "abstract inputs", str(error))
        return 1

    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(macro)
    if top is None:
        report.check(False, "abstract inputs", f"{args.gds} has no cell {macro}")
        return 1
    dbu = layout.dbu
    die = region_of([(0.0, 0.0, size[0], size[1])], dbu)

    def indexes(*names):
        found = []
        for name in names:
            if name in layer_map:
                index = layout.find_layer(*layer_map[name])
                if index is not None:
                    found.append(index)
        return found

    metals = sorted((name for name in layer_map if re.fullmatch(r"M\d", name)), key=lambda name: int(name[1:]))
    interconnect = set()
    for name in layer_map:
        base = name.split(".")[0]
        if INTERCONNECT.match(base) or base in OUTLINE:
            interconnect.update(indexes(name))
    devices = [index for index in layout.layer_indexes() if index not in interconnect]

    # merged blocks
    # the block's cell must hold its own cells, as many as its DEF places, so
    # that every copy in the layout carries the block's layout and not a stub
    if args.block:
        name, copies, block_def = args.block
        cell = layout.cell(name)
        placed = [instance for instance in top.each_inst() if instance.cell.name == name]
        held = 0
        if cell is not None:
            for instance in cell.each_inst():
                child = instance.cell
                if any(not child.bbox(device).empty() for device in devices):
                    held += 1
        try:
            components = count_components(Path(block_def))
        except Unreadable as error:
            report.check(False, f"layout {name}", str(error))
        else:
            report.check(len(placed) == int(copies) and held == components, f"layout {name}",
                         f"{len(placed)} copies placed ({copies} expected), each with {held} cells "
                         f"({components} in {block_def})")

    # pins
    # each pin shape must lie on metal of the layout that carries the pin's
    # own name, drawn or as a pin shape, on the same layer
    misplaced = []
    shapes = 0
    for name, geometry in sorted(pins.items()):
        for layer, rect in geometry:
            shapes += 1
            if layer not in layer_map:
                misplaced.append(f"{name} on {layer}, which the layer map lacks")
                continue
            target = region_of([rect], dbu)
            metal = own_metal(layout, top, indexes(layer, f"{layer}.PIN"), target.bbox(), name)
            uncovered = target - metal
            if not uncovered.is_empty():
                misplaced.append(f"{name} on {layer} at {where(uncovered, dbu)}")
    report.check(shapes > 0 and not misplaced, "abstract pins",
                 f"{shapes} shapes of {len(pins)} pins, {len(misplaced)} off their own metal"
                 + "".join(f"\n  {line}" for line in misplaced[:REPORT_LIMIT]))

    # openings
    # where a metal layer has neither obstruction nor pin, the layout must
    # have no metal of that layer at any level of the hierarchy
    for layer in metals:
        openings = die - region_of(obstructions.get(layer, []), dbu) - region_of(
            [rect for geometry in pins.values() for pin_layer, rect in geometry if pin_layer == layer], dbu)
        area = openings.area() * dbu * dbu
        metal = kdb.Region()
        for polygon in openings.each():
            metal += drawn(layout, top, indexes(layer), polygon.bbox()) & kdb.Region(polygon)
        report.check(metal.is_empty(), f"abstract opening {layer}",
                     f"{area:.1f} um2 open, " + ("no metal there" if metal.is_empty() else f"metal at {where(metal, dbu)}"))

    # the implant layers may open only where the layout places no cell, that
    # is no instance with shapes below the routing layers; vias are
    # instances too, but of routing layers alone
    is_cell = {}
    for layer in sorted(obstructions):
        if layer in layer_map or re.fullmatch(r"V\d", layer):
            continue
        openings = die - region_of(obstructions[layer], dbu)
        area = openings.area() * dbu * dbu
        cells = kdb.Region()
        for polygon in openings.each():
            for instance in top.each_overlapping_inst(polygon.bbox()):
                index = instance.cell_index
                if index not in is_cell:
                    cell = layout.cell(index)
                    is_cell[index] = any(not cell.bbox(device).empty() for device in devices)
                if is_cell[index]:
                    cells += kdb.Region(instance.bbox) & kdb.Region(polygon)
        report.check(cells.is_empty(), f"abstract opening {layer}",
                     f"{area:.1f} um2 open, " + ("no cell there" if cells.is_empty() else f"cells at {where(cells, dbu)}"))

    # blockages
    # every routing blockage of the layout marks metal that the chip may
    # place there, so the abstract must leave it open
    routing = [(layer, rect) for layer, rect in blockages if layer != "placement"]
    covered = []
    for layer, rect in routing:
        overlap = region_of([rect], dbu) & region_of(obstructions.get(layer, []), dbu)
        if not overlap.is_empty():
            covered.append(f"{layer} blockage at {where(overlap, dbu)}")
    report.check(routing and not covered, "abstract blockages open",
                 f"{len(routing)} routing blockages of the layout, {len(covered)} under an obstruction"
                 + "".join(f"\n  {line}" for line in covered[:REPORT_LIMIT]))

    print(f"abstract check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
