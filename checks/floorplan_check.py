#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
TILE_UTILIZATION = 0.54
UTILIZATION_SLACK = 0.005
CHANNEL_MAX = 10.0
KEEPOUT_SIDE = 40.0
WINDOW_SIDE = 4.0
PAD_SIDE = 16.0
MONITOR_BITS = 8
MONITOR_PIN_LAYER = "M6"
MONITOR_LAYERS = ["M6", "M7", "M8", "M9"]
PAD_LAYERS = ["M8", "M9"]
REPORT_LIMIT = 20
CHAIN_MAX = 600
CHAIN_BALANCE = 1.1
TILE_TOP_LAYER = "M6"
CLUSTER_TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

SPINE_EDGE = re.compile(r"^(lane_in|lane_out|cfg_\w+|sync_\w+|scan_\w+|clk_core|rst_n)(\[\d+\])?$")
MEMORY_EDGE = re.compile(r"^mem_\w+(\[\d+\])?$")
CLUSTER_WEST = re.compile(r"^lane_(in|out)(\[\d+\])?$")
CLUSTER_MEMORY = re.compile(r"^mem(\d)_\w+(\[\d+\])?$")
CLUSTER_EAST = re.compile(r"^(s_axi_\w+|sync_\w+|clk_\w+|scan_\w+|rst_\w+|test_mode)(\[\d+\])?$")
MONITOR_EAST = re.compile(r"^mon_(ctl|sts)\[\d+\]$")
MONITOR_SITE = re.compile(r"^mon_site_(ctl|sts)\[\d+\]$")

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PLACEMENT = ("PLACED", "FIXED", "COVER", "FIRM")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
LEF_WORD = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


def place(box, x, y, orient="N"):
    turn = ORIENTATIONS[orient]
    ax, ay = turn(box[0], box[1])
    bx, by = turn(box[2], box[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def points(words, i):
    found = []
    while i < len(words) and words[i] == "(":
        found.append((int(words[i + 1]), int(words[i + 2])))
        i += 4
    return found, i


def bounds(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def generated_via(rule):
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    enclosure = rule["ENCLOSURE"]
    bottom, _, top = rule["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, k in ((bottom, 0), (top, 2)):
        x = origin_x + offset[k]
        y = origin_y + offset[k + 1]
        shapes.append((layer, (x - width / 2 - enclosure[k], y - height / 2 - enclosure[k + 1],
                               x + width / 2 + enclosure[k], y + height / 2 + enclosure[k + 1])))
    return shapes


def segment(a, b, half, extension_a, extension_b):
    (xa, ya), (xb, yb) = a, b
    if ya == yb and xa != xb:
        if xa > xb:
            xa, xb, extension_a, extension_b = xb, xa, extension_b, extension_a
        return (xa - extension_a, ya - half, xb + extension_b, ya + half)
    if xa == xb and ya != yb:
        if ya > yb:
            ya, yb, extension_a, extension_b = yb, ya, extension_b, extension_a
        return (xa - half, ya - extension_a, xa + half, yb + extension_b)

    # a point or a diagonal is taken at its widest, which can only report more metal
    grow = max(half, extension_a, extension_b)
    return (min(xa, xb) - grow, min(ya, yb) - grow, max(xa, xb) + grow, max(ya, yb) + grow)


def lef_statements(words):
    statements = [[]]
    for word in words:
        if word == ";":
            statements.append([])
        else:
            statements[-1].append(word)
    return [s for s in statements if s]


def lef_technology(paths):
    widths = {}
    vias = {}
    routing = set()
    for path in paths:
        words = [w for w in LEF_WORD.findall(Path(path).read_text(errors="replace")) if not w.startswith("#")]
        i = 0
        while i < len(words):
            word = words[i]
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[i + 1]
                end = i + 1
                while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                if end + 1 >= len(words):
                    raise ValueError(f"{path}: {word} {name} has no END")
                body = words[i + 2:end] if name != word else words[i + 1:end]
                if word == "LAYER":
                    statements = lef_statements(body)
                    if ["TYPE", "ROUTING"] in statements:
                        routing.add(name)
                    width = [s for s in statements if len(s) == 2 and s[0] == "WIDTH"]
                    if width:
                        widths[name] = float(width[0][1])
                elif word == "VIA":
                    vias[name] = lef_via(body)
                i = end + 2
            else:
                i += 1
    return widths, vias, routing


def lef_via(words):
    shapes = []
    rule = {}
    layer = None
    while words and words[0].upper() in ("DEFAULT", "GENERATED"):
        words = words[1:]
    for key, *values in lef_statements(words):
        if key == "LAYER":
            layer = values[0]
        elif key in ("RECT", "POLYGON"):
            if values[0] == "MASK":
                values = values[2:]
            numbers = [float(v) for v in values]
            shapes.append((layer, bounds(list(zip(numbers[0::2], numbers[1::2])))))
        elif key == "LAYERS":
            rule[key] = values
        elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[key] = [float(v) for v in values]
    if "LAYERS" in rule:
        shapes += generated_via(rule)
    return shapes


class Def:
    def __init__(self, path, technology=({}, {}, set())):
        self.widths, self.lef_vias, self.routing = technology
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.blockages = []
        self.rows = []
        self.sections = set()
        self.vias = {}
        self.rules = {}
        self.metal = []
        self.counts = {"special wiring": 0, "routing": 0, "pin": 0, "fill": 0}
        self.routed = 0
        self.unread = set()
        self.read(path)

    def read(self, path):
        handlers = {
            "VIAS": self.read_via,
            "NONDEFAULTRULES": self.read_rule,
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "BLOCKAGES": self.read_blockage,
            "SPECIALNETS": lambda words: self.read_wiring(words, True),
            "NETS": lambda words: self.read_wiring(words, False),
            "FILLS": self.read_fill,
        }
        section = None
        statement = []
        start = 0
        ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and not statement:
                    if section is None and words[1] == "DESIGN":
                        ended = True
                        break
                    if words[1] == section:
                        section = None
                        continue
                if section is None and not statement:
                    if len(words) >= 3 and words[1].isdigit() and words[2] == ";" or words == ["PROPERTYDEFINITIONS"]:
                        section = words[0]
                        self.sections.add(section)
                        continue
                if section is not None and section not in handlers:
                    continue
                if not statement:
                    start = number
                if ";" not in words:
                    statement.extend(words)
                    continue
                if words.count(";") == 1 and words[-1] == ";":
                    statement.extend(words[:-1])
                    words = [";"]
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    try:
                        if section is None:
                            self.read_header(statement)
                        elif statement:
                            handlers[section](statement)
                    except (ValueError, IndexError, KeyError, TypeError) as error:
                        text = " ".join(statement[:3])
                        raise ValueError(f"line {start}: cannot read '{text} ...' ({type(error).__name__}: {error})")
                    statement = []
                    start = number
        if section is not None:
            raise ValueError(f"the {section} section has no END")
        if not ended:
            raise ValueError("the DEF ends before END DESIGN")
        if self.dbu is None or self.die is None:
            raise ValueError("the DEF has no UNITS or no DIEAREA")

    def read_header(self, words):
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            corners, _ = points(words, 1)
            self.die = [v / self.dbu for v in bounds(corners)]
        elif words[0] == "ROW":
            count, step = (int(words[7]), float(words[11]) / self.dbu) if "DO" in words else (1, 0.0)
            self.rows.append((words[2], float(words[3]) / self.dbu, float(words[4]) / self.dbu, count, step))

    def add_metal(self, layer, box, source, what):
        if layer in MONITOR_LAYERS:
            self.metal.append((layer, box, what))
            self.counts[source] += 1

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            shapes = [(layer, tuple(v * self.dbu for v in box)) for layer, box in self.lef_vias[name]]
            self.vias[name] = shapes
            return shapes
        self.unread.add(f"via {name} has no definition in the DEF or the LEF")
        self.vias[name] = []
        return []

    def add_via(self, name, x, y, orient, source, net):
        for layer, box in self.via_shapes(name):
            if layer in MONITOR_LAYERS:
                self.add_metal(layer, place(box, x, y, orient), source, f"{net} via {name}")

    def read_via(self, words):
        shapes = []
        rule = {}
        i = 2
        while i < len(words):
            key = words[i + 1]
            i += 2
            if key in ("RECT", "POLYGON"):
                layer = words[i]
                i += 1
                if words[i] == "+" and words[i + 1] == "MASK":
                    i += 3
                corners, i = points(words, i)
                shapes.append((layer, bounds(corners)))
            elif key == "LAYERS":
                rule[key] = words[i:i + 3]
                i += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = [int(v) for v in words[i:i + 2]]
                i += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(v) for v in words[i:i + 4]]
                i += 4
            elif key in ("VIARULE", "PATTERN"):
                i += 1
            else:
                raise ValueError(f"via keyword {key}")
        if "LAYERS" in rule:
            shapes += generated_via(rule)
        self.vias[words[1]] = shapes

    def read_rule(self, words):
        widths = self.rules.setdefault(words[1], {})
        for i, word in enumerate(words):
            if word == "LAYER" and words[i + 2] == "WIDTH":
                widths[words[i + 1]] = int(words[i + 3])

    def read_component(self, words):
        for status in PLACEMENT:
            if status in words:
                i = words.index(status)
                self.components[words[1]] = (words[2], int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu,
                                             words[i + 5], status)
                return
        self.components[words[1]] = (words[2], None, None, None, "UNPLACED")

    def read_pin(self, words):
        name = words[1].replace("\\", "")
        use = None
        ports = []
        port = None
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            key = words[i + 1]
            i += 2
            if key == "USE":
                use = words[i]
            elif key == "PORT":
                port = {"shapes": [], "vias": [], "place": None}
                ports.append(port)
            elif key in ("LAYER", "POLYGON", "VIA", *PLACEMENT):
                if port is None:
                    port = {"shapes": [], "vias": [], "place": None}
                    ports.append(port)
                if key == "VIA":
                    via = words[i]
                    i += 1
                    if words[i] == "MASK":
                        i += 2
                    corners, i = points(words, i)
                    port["vias"].append((via, corners[0]))
                elif key in PLACEMENT:
                    corners, i = points(words, i)
                    port["place"] = (corners[0][0], corners[0][1], words[i])
                else:
                    layer = words[i]
                    i += 1
                    while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        i += 2
                    corners, i = points(words, i)
                    port["shapes"].append((layer, bounds(corners)))

        shapes = []
        for port in ports:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            shapes += [(layer, place(box, x, y, orient)) for layer, box in port["shapes"]]
            for via, (dx, dy) in port["vias"]:
                px, py = ORIENTATIONS[orient](dx, dy)
                shapes += [(layer, place(box, x + px, y + py, orient)) for layer, box in self.via_shapes(via)]
        self.pin_shapes[name] = shapes
        for layer, box in shapes:
            self.add_metal(layer, box, "pin", f"pin {name}")

        if use in ("POWER", "GROUND"):
            return
        first = ports[0] if ports else None
        layer = first["shapes"][0][0] if first and first["shapes"] else None
        placed = next((p["place"] for p in ports if p["place"]), None)
        self.pins[name] = (layer, placed[0] / self.dbu if placed else None, placed[1] / self.dbu if placed else None)

    def read_blockage(self, words):
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT" if words[1] == "PLACEMENT" else None
        if kind is None:
            return
        i = 2
        while i < len(words):
            if words[i] in ("RECT", "POLYGON"):
                corners, i = points(words, i + 1)
                self.blockages.append((kind, [v / self.dbu for v in bounds(corners)]))
            else:
                i += 1

    def read_fill(self, words):
        if words[1] == "LAYER":
            layer = words[2]
            i = 3
            while i < len(words):
                if words[i] in ("RECT", "POLYGON"):
                    corners, i = points(words, i + 1)
                    self.add_metal(layer, bounds(corners), "fill", "fill")
                else:
                    i += 1
        elif words[1] == "VIA":
            corners, _ = points(words, words.index("("))
            for x, y in corners:
                self.add_via(words[2], x, y, "N", "fill", "fill")

    def wire_width(self, layer, rule):
        if rule and layer in rule:
            return rule[layer]
        if layer not in self.widths:
            self.unread.add(f"layer {layer} has no width in the LEF")
            return 0
        return self.widths[layer] * self.dbu

    def read_wiring(self, words, special):
        net = words[1]
        source = "special wiring" if special else "routing"
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            name = words[words.index("NONDEFAULTRULE") + 1]
            rule = self.rules.get(name)
            if rule is None:
                self.unread.add(f"rule {name} of net {net} is not in the DEF")
        layer = None
        width = 0
        last = None
        last_extension = 0
        last_via = None
        wiring = False
        pieces = 0
        n = len(words)
        i = 2
        while i < n and words[i] != "+":
            i += 1
        while i < n:
            word = words[i]
            if word == "NEW" or word == "+" and words[i + 1] in WIRING:
                i += 1 if word == "NEW" else 3 if words[i + 1] == "SHIELD" else 2
                last = None
                wiring = True
                if words[i] == "+":
                    continue
                layer = words[i]
                i += 1
                if special:
                    width = int(words[i])
                    i += 1
                else:
                    width = self.wire_width(layer, rule) if layer in MONITOR_LAYERS else 0
            elif word == "+":
                key = words[i + 1]
                i += 2
                if key in ("SHAPE", "MASK"):
                    i += 1
                elif key == "STYLE":
                    raise ValueError("wiring with a STYLE is not read")
                elif special and key in ("RECT", "POLYGON"):
                    layer = words[i]
                    corners, i = points(words, i + (4 if words[i + 1] == "+" else 1))
                    self.add_metal(layer, bounds(corners), source, f"{net} {key.lower()}")
                elif special and key == "VIA":
                    via = words[i]
                    i += 1
                    orient = "N"
                    if words[i] in ORIENTATIONS:
                        orient = words[i]
                        i += 1
                    corners, i = points(words, i)
                    for x, y in corners:
                        self.add_via(via, x, y, orient, source, net)
                else:
                    wiring = False
            elif not wiring:
                i += 1
            elif word == "(":
                x = words[i + 1]
                y = words[i + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if words[i + 3] == ")":
                    extension = 0 if special else width / 2
                    i += 4
                else:
                    extension = int(words[i + 3])
                    i += 5
                if last is not None:
                    pieces += 1
                    if layer in MONITOR_LAYERS:
                        self.add_metal(layer, segment(last, (x, y), width / 2, last_extension, extension), source,
                                       f"{net} {'special ' if special else ''}wire")
                last = (x, y)
                last_extension = extension
            elif word == "TAPER":
                width = self.wire_width(layer, None) if layer in MONITOR_LAYERS else 0
                i += 1
            elif word == "TAPERRULE":
                width = self.wire_width(layer, self.rules.get(words[i + 1])) if layer in MONITOR_LAYERS else 0
                i += 2
            elif word == "MASK":
                i += 2
            elif word == "STYLE":
                raise ValueError("wiring with a STYLE is not read")
            elif word == "VIRTUAL":
                last = (int(words[i + 2]), int(words[i + 3]))
                i += 5
            elif word == "RECT":
                box = tuple(int(v) for v in words[i + 2:i + 6])
                pieces += 1
                self.add_metal(layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                               source, f"{net} patch")
                i += 7
            elif word == "DO":
                columns, rows = int(words[i + 1]), int(words[i + 3])
                step_x, step_y = int(words[i + 5]), int(words[i + 6])
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            self.add_via(last_via[0], last[0] + column * step_x, last[1] + row * step_y, last_via[1], source, net)
                i += 7
            else:
                orient = "N"
                i += 1
                if i < n and words[i] in ORIENTATIONS:
                    orient = words[i]
                    i += 1
                pieces += 1
                self.add_via(word, last[0], last[1], orient, source, net)
                last_via = (word, orient)

                # a path that goes on after a via goes on in the via's other metal layer
                if not special and i < n and words[i] == "(":
                    metals = {l for l, _ in self.via_shapes(word) if l in self.routing or l in LAYERS}
                    if layer in metals and len(metals) == 2:
                        layer = (metals - {layer}).pop()
                        width = self.wire_width(layer, rule) if layer in MONITOR_LAYERS else 0
        if not special:
            self.routed += pieces


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes, classes


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def pin_edge(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(distances, key=distances.get)


def check_pins(report, design, rules):
    for name, (layer, x, y) in sorted(design.pins.items()):
        if x is None:
            report.check(False, f"pin {name} is placed")
            continue
        for pattern, edges, layers in rules:
            match = pattern.match(name)
            if not match:
                continue
            wanted = edges(match) if callable(edges) else edges
            if wanted:
                edge = pin_edge(design, x, y)
                report.check(edge in wanted, f"pin {name} on the {'/'.join(wanted)} edge (found {edge})")
            if layers:
                report.check(layer in layers, f"pin {name} on {'/'.join(layers)} (found {layer})")
            break
        else:
            report.check(False, f"pin {name} has a rule")


def check_sections(report, design, names):
    for name in names:
        report.check(name in design.sections, f"the DEF has a {name} section")


def describe(box, dbu):
    return f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def within(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def check_clear(report, design, area, layers, name):
    found = [(layer, box, what) for layer, box, what in design.metal if layer in layers and overlaps(box, area)]
    for layer, box, what in found[:REPORT_LIMIT]:
        report.check(False, f"{name} holds {what} on {layer} at {describe(box, design.dbu)}")
    if len(found) > REPORT_LIMIT:
        report.check(False, f"{name} holds {len(found) - REPORT_LIMIT} more shapes")
    read = ", ".join(f"{source} {count}" for source, count in design.counts.items())
    report.check(not found, f"no metal on {'/'.join(layers)} in the {name} {describe(area, design.dbu)} "
                            f"({len(found)} found; M6 to M9 shapes read: {read})")


def check_monitor(report, design, keepout, stage):
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    site = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2) if keepout else None

    # window
    windows = []
    for layer in MONITOR_LAYERS:
        boxes = [box for l, box in design.blockages
                 if l == layer and math.isclose(box[2] - box[0], WINDOW_SIDE, abs_tol=1e-3)
                 and math.isclose(box[3] - box[1], WINDOW_SIDE, abs_tol=1e-3)]
        report.check(len(boxes) == 1, f"one {WINDOW_SIDE:.0f} um window blockage on {layer} ({len(boxes)} found)")
        windows += boxes[:1]
    if windows:
        window = windows[0]
        report.check(all(box == window for box in windows), "the window blockages coincide on every layer")
        centre_x = (window[0] + window[2]) / 2
        centre_y = (window[1] + window[3]) / 2
        i = (centre_x - x0 - BUMP_OFFSET) / BUMP_PITCH
        j = (centre_y - y0 - BUMP_OFFSET) / BUMP_PITCH
        on_site = math.isclose(i, round(i), abs_tol=1e-3) and math.isclose(j, round(j), abs_tol=1e-3)
        on_site = on_site and (round(i) + round(j)) % 2 == 0
        if site:
            on_site = on_site and math.isclose(centre_x, site[0], abs_tol=1e-3) and math.isclose(centre_y, site[1], abs_tol=1e-3)
        report.check(on_site, f"window centred on the keep-out's VDD bump site (found ({centre_x:.3f}, {centre_y:.3f}) um)")
        site = site or (centre_x, centre_y)
    elif site:
        window = [site[0] - WINDOW_SIDE / 2, site[1] - WINDOW_SIDE / 2, site[0] + WINDOW_SIDE / 2, site[1] + WINDOW_SIDE / 2]
        print(f"NOTE no window blockage, so the metal check takes the planned window round ({site[0]:.3f}, {site[1]:.3f}) um")
    else:
        report.check(False, "the monitor site is found from the keep-out or the window blockages")
        return
    window = tuple(round(v * dbu) for v in window)
    pad = [site[0] - PAD_SIDE / 2, site[1] - PAD_SIDE / 2, site[0] + PAD_SIDE / 2, site[1] + PAD_SIDE / 2]

    # wiring read
    if stage == "floorplan":
        print("SKIP grid and routing: a floorplan DEF holds neither, so the window and the pad are held to its pins alone")
    else:
        report.check(design.counts["special wiring"] > 0,
                     f"the DEF holds the grid on M6 to M9 ({design.counts['special wiring']} shapes)")
        for layer in PAD_LAYERS:
            covered = any(l == layer and within(pad, box) for l, box in design.blockages)
            report.check(covered, f"a blockage keeps {layer} off the {PAD_SIDE:.0f} um pad")
    if stage == "routed":
        report.check(design.routed > 0, f"the DEF holds routed nets ({design.routed} wires, patches and vias)")
    elif stage == "grid":
        print("SKIP routing: a grid DEF holds none")
    unread = sorted(design.unread)
    report.check(not unread, "every via and wire width in the DEF is known" + (": " + "; ".join(unread[:5]) if unread else ""))

    # metal
    check_clear(report, design, window, MONITOR_LAYERS, "window")
    check_clear(report, design, tuple(round(v * dbu) for v in pad), PAD_LAYERS, "pad")

    # monitor pins
    if not keepout:
        report.check(False, "the monitor pins are held to the keep-out, which is missing")
        return
    area = tuple(round(v * dbu) for v in keepout)
    edge = round(x1 * dbu)
    for group in ("ctl", "sts"):
        for bit in range(MONITOR_BITS):
            for name in (f"mon_{group}[{bit}]", f"mon_site_{group}[{bit}]"):
                shapes = design.pin_shapes.get(name)
                if not shapes:
                    report.check(False, f"pin {name} is in the DEF with a placed shape")
                    continue
                for layer, box in shapes:
                    problems = [] if layer == MONITOR_PIN_LAYER else [f"on {layer}"]
                    if name.startswith("mon_site_"):
                        wanted = f"an {MONITOR_PIN_LAYER} shape inside the keep-out and clear of the window"
                        problems += [] if within(box, area) else ["outside the keep-out"]
                        problems += ["in the window"] if overlaps(box, window) else []
                    else:
                        wanted = f"an {MONITOR_PIN_LAYER} shape on the east die edge within the keep-out's height"
                        problems += [] if box[2] == edge else ["off the east edge"]
                        problems += [] if area[1] <= box[1] and box[3] <= area[3] else ["outside the keep-out's height"]
                    report.check(not problems, f"pin {name} is {wanted} (found {layer} at {describe(box, dbu)})"
                                               + (": " + ", ".join(problems) if problems else ""))


def check_utilization(report, design, sizes, classes):
    missing = sorted({c[0] for c in design.components.values() if c[0] not in sizes})
    report.check(not missing, f"every master has a LEF size{': missing ' + ', '.join(missing[:5]) if missing else ''}")
    unplaced = [n for n, c in design.components.items() if c[4] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    cell_area = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            continue
        kind = classes.get(master, "")
        if "WELLTAP" in kind or "SPACER" in kind or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    core_area = sum(count * step * 0.270 for _, _, _, count, step in design.rows)
    report.check(core_area > 0, "the core has rows")
    if core_area > 0:
        utilization = cell_area / core_area
        report.check(utilization <= TILE_UTILIZATION + UTILIZATION_SLACK,
                     f"placed utilization {100 * utilization:.1f}% at most {100 * TILE_UTILIZATION:.0f}%")


def check_layers(report, setup, top):
    text = Path(setup).read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    report.check(bool(match), f"{setup} sets the signal routing layers")
    if match:
        report.check(LAYERS.index(match.group(2)) <= LAYERS.index(top),
                     f"signal routing ends at {match.group(2)}, at most {top}")
    match = re.search(r"-clock\s+(M\d)-(M\d)", text)
    if match:
        report.check(LAYERS.index(match.group(2)) <= LAYERS.index(top),
                     f"clock routing ends at {match.group(2)}, at most {top}")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not line.startswith("#"):
            chains.setdefault(words[0], []).append(words[1])
    return chains


def check_chains(report, chains, others):
    lengths = [len(flops) for flops in chains.values()] + others
    report.check(bool(lengths), "scan chains are present")
    if not lengths:
        return
    for name, flops in sorted(chains.items()):
        report.check(len(flops) <= CHAIN_MAX, f"chain {name} has {len(flops)} flops, at most {CHAIN_MAX}")
    report.check(max(lengths) <= CHAIN_BALANCE * min(lengths),
                 f"longest chain {max(lengths)} at most {CHAIN_BALANCE} times the shortest {min(lengths)}")


def check_tile(report, design, args):
    check_sections(report, design, ["COMPONENTS", "PINS"])
    sizes, classes = lef_sizes(args.lef)
    check_utilization(report, design, sizes, classes)
    check_pins(report, design, [
        (SPINE_EDGE, ["south"], ["M3", "M5"]),
        (MEMORY_EDGE, ["north"], ["M3", "M5"]),
    ])
    lanes = sorted((x, int(re.search(r"\[(\d+)\]", n).group(1))) for n, (_, x, _) in design.pins.items()
                   if n.startswith("lane_in[") and x is not None)
    bits = [index % 32 for _, index in lanes]
    report.check(len(lanes) == 1024 and bits == sorted(bits), "lane_in pins are bit-major along the spine edge")
    check_layers(report, args.setup, TILE_TOP_LAYER)


def check_cluster(report, design, args):
    wiring = {"floorplan": [], "grid": ["SPECIALNETS"], "routed": ["SPECIALNETS", "NETS"]}
    check_sections(report, design, ["COMPONENTS", "PINS", "BLOCKAGES"] + wiring[args.stage])
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    height = y1 - y0
    report.check(math.isclose(width / BUMP_PITCH, round(width / BUMP_PITCH), abs_tol=1e-6),
                 f"die width {width:.3f} um is a multiple of {BUMP_PITCH:.0f} um")
    report.check(math.isclose(height / BUMP_PITCH, round(height / BUMP_PITCH), abs_tol=1e-6),
                 f"die height {height:.3f} um is a multiple of {BUMP_PITCH:.0f} um")

    tiles = {n: c for n, c in design.components.items() if re.fullmatch(r"u_tile\d", n)}
    report.check(len(tiles) == 8, f"eight tile instances ({len(tiles)} found)")
    for name, (master, x, y, orient, status) in sorted(tiles.items()):
        index = int(name[-1])
        wanted = "N" if index < 4 else "FS"
        report.check(orient == wanted, f"{name} orientation {wanted} (found {orient})")
    sizes, _ = lef_sizes(args.lef)
    for row in (range(0, 4), range(4, 8)):
        placed = sorted((tiles[f"u_tile{i}"][1], f"u_tile{i}") for i in row if f"u_tile{i}" in tiles)
        for (left_x, left), (right_x, right) in zip(placed, placed[1:]):
            tile_width = sizes.get(tiles[left][0], (None, None))[0]
            if tile_width is None:
                report.check(False, f"size of {tiles[left][0]} is known")
                continue
            gap = right_x - left_x - tile_width
            report.check(0 <= gap <= CHANNEL_MAX, f"channel {left} to {right} is {gap:.2f} um, at most {CHANNEL_MAX:.0f} um")

    placement = [box for layer, box in design.blockages if layer == "PLACEMENT"]
    keepouts = [box for box in placement
                if math.isclose(box[2] - box[0], KEEPOUT_SIDE, abs_tol=0.5) and math.isclose(box[3] - box[1], KEEPOUT_SIDE, abs_tol=0.5)]
    report.check(len(keepouts) == 1, f"one {KEEPOUT_SIDE:.0f} um placement keep-out ({len(keepouts)} found)")
    if keepouts:
        box = keepouts[0]
        centre_x = (box[0] + box[2]) / 2 - x0
        centre_y = (box[1] + box[3]) / 2 - y0
        i = (centre_x - BUMP_OFFSET) / BUMP_PITCH
        j = (centre_y - BUMP_OFFSET) / BUMP_PITCH
        on_site = math.isclose(i, round(i), abs_tol=1e-3) and math.isclose(j, round(j), abs_tol=1e-3)
        report.check(on_site and (round(i) + round(j)) % 2 == 0,
                     f"keep-out centred on a VDD bump site ({centre_x:.2f}, {centre_y:.2f}) um")
        target = 0.625 * width
        sites = [BUMP_OFFSET + BUMP_PITCH * k for k in range(int(width // BUMP_PITCH) + 1)]
        nearest = min((s for s in sites if (round((s - BUMP_OFFSET) / BUMP_PITCH) + round(j)) % 2 == 0),
                      key=lambda s: abs(s - target))
        report.check(math.isclose(centre_x, nearest, abs_tol=1e-3),
                     f"keep-out at the VDD site nearest 5/8 of the width ({nearest:.1f} um)")
        for layer in LAYERS[:5]:
            covered = any(l == layer and b[0] <= box[0] + 1e-3 and b[1] <= box[1] + 1e-3 and b[2] >= box[2] - 1e-3 and b[3] >= box[3] - 1e-3
                          for l, b in design.blockages)
            report.check(covered, f"keep-out blocks {layer}")
        inside = [n for n, (m, x, y, *_rest) in design.components.items()
                  if x is not None and box[0] < x < box[2] and box[1] < y < box[3]]
        report.check(not inside, f"no cell inside the keep-out ({len(inside)} found)")
    check_monitor(report, design, keepouts[0] if len(keepouts) == 1 else None, args.stage)

    check_pins(report, design, [
        (CLUSTER_WEST, ["west"], ["M4", "M6"]),
        (CLUSTER_MEMORY, lambda m: ["north"] if int(m.group(1)) < 4 else ["south"], None),
        (CLUSTER_EAST, ["east"], None),
        (MONITOR_EAST, ["east"], [MONITOR_PIN_LAYER]),
        (MONITOR_SITE, None, [MONITOR_PIN_LAYER]),
    ])
    check_layers(report, args.setup, CLUSTER_TOP_LAYER)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["xch_tile", "xch_cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files: technology, cells and tiles")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--chains", help="scan chain order: chain name and flop per line")
    parser.add_argument("--other-chains", default="", help="lengths of the other level's chains, comma separated")
    parser.add_argument("--stage", choices=["floorplan", "grid", "routed"], default="floorplan",
                        help="what the cluster DEF must hold beyond the floorplan: the grid, or the grid and the routing")
    args = parser.parse_args()

    report = Report()
    try:
        design = Def(args.def_file, lef_technology(args.lef))
        if args.level == "xch_tile":
            check_tile(report, design, args)
        else:
            check_cluster(report, design, args)
        if args.chains:
            others = [int(v) for v in args.other_chains.split(",") if v]
            check_chains(report, read_chains(args.chains), others)
    except (OSError, AttributeError, ValueError, IndexError, KeyError, TypeError) as error:
        report.check(False, f"read {args.def_file}: {error}")

    print(f"floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
