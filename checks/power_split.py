#!/usr/bin/env python3
"""Split each level's peak-exchange power from its sign-off outputs by group, and size the recovery levers."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CONFIGS = ("xch_tile", "xch_tile_1250", "xch_cluster", "xch_cluster_1250")
GRADE_RATIO = 1.25 / 1.125
TILES = 8
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("clk_core", "clk_axi", "scan_clk")
FULL_RATE = 0.99
HOLDING = 0.001
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DRIVE = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(?:R|L|SL)$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_CELL = re.compile(r"^hold\d+$")
LANE_HOLD = re.compile(r"^lane_hold")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split)\d+$")
BROADCAST_REGISTER = "u_spine.u_lanes.broadcast_q"
REPEATER = re.compile(r"^u_spine\.u_lanes\.broadcast_(repeater|second)")
COLUMN = re.compile(r"^u_spine\.u_lanes\.broadcast_column")


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path.read_text()


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = read_text(path)
    ports = {}
    cells = {}
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Failure(f"{path}: no endmodule at the end")
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("module "):
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [net_name(bit) for bit in net.strip("{}").split(",")]
            elif net:
                pins[pin] = net_name(net)
        if re.sub(r"\.(\w+)\(([^()]*)\)", "", connections).strip(" \n,"):
            raise Failure(f"{path}: unparsed connections of {name}")
        cells[net_name(name)] = (cell, pins)
    return ports, cells


def read_activity(path):
    activity = {}
    setter = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match and not setter:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        elif line.startswith("foreach {objects setter}"):
            setter = True
        elif not (setter and (line.startswith(" ") or line == "}")):
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not setter or line != "}":
        raise Failure(f"{path}: the activity setter at the end is missing or cut short")
    return activity


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        if values[3] > 0:
            power[fields[0]] = (fields[1], values[:3])
    return power


def kit_drives(lef_files):
    smallest = {}
    for lef in lef_files:
        for cell in re.findall(r"^MACRO\s+(\S+)", read_text(Path(lef)), re.M):
            drive = DRIVE.match(cell)
            if drive:
                value = float(drive.group(2).replace("p", "."))
                smallest[drive.group(1)] = min(value, smallest.get(drive.group(1), value))
    if not smallest:
        raise Failure("no cells read from the kit's LEF files")
    return smallest


def is_macro(cell):
    return "_ASAP7_" not in cell


def outputs(cell, pins):
    return [net for pin, net in pins.items() if pin in OUTPUT_PINS and not is_macro(cell)]


def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in re.sub(r"\$.*", "", name).split(".")]
    modules = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")][:2]
    return ".".join(parts[:modules[-1] + 1]) if modules else parts[0]


def register_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))


class Level:
    def __init__(self, folder, smallest):
        self.name = folder.name
        self.report = json.loads(read_text(folder / "report.json"))["figures"]
        self.ports, self.cells = read_netlist(folder / "layout" / "final.v")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.power = read_power(folder / "power" / "instances.tsv")
        self.smallest = smallest

        self.sinks = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if isinstance(net, list):
                    continue
                if pin in OUTPUT_PINS and not is_macro(cell):
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))

        self.top = any(is_macro(cell) for cell, _ in self.cells.values())
        self.flops = {name for name, (cell, pins) in self.cells.items()
                      if "CLK" in pins and ("Q" in pins or "QN" in pins) and not is_macro(cell)}
        self.trace_clock()
        self.trace_broadcast()
        self.trace_lanes()
        self.estimate_clock_pins()
        self.classify()

    def rate(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Failure(f"{self.name}: no activity for {key}")
        return self.activity[key]

    def output_rate(self, name):
        pins = self.cells[name][1]
        return self.rate(name, "QN" if "QN" in pins else "Q")

    # clock network from the clock ports through buffers, inverters,
    # multiplexers and gates; cells that reach no clock pin are dropped
    def trace_clock(self):
        roots = [port for port in CLOCK_PORTS if self.ports.get(port) == "input"]
        if "clk_core" not in roots:
            raise Failure(f"{self.name}: no clk_core port")
        self.clock_rate = self.activity.get("clk_core")
        if not self.clock_rate:
            raise Failure(f"{self.name}: no activity on clk_core")

        self.tree = {}
        self.gates = set()
        self.flop_gated = {}
        self.flop_leaf = {}
        reaches = {}

        def visit(net, gated):
            if net in reaches:
                return reaches[net]
            reaches[net] = False
            found = False
            for name, pin in self.sinks[net]:
                cell, pins = self.cells[name]
                if is_macro(cell):
                    found = found or pin in CLOCK_PORTS
                elif name in self.flops:
                    if pin == "CLK":
                        self.flop_gated[name] = gated
                        self.flop_leaf[name] = self.driver.get(net)
                        found = True
                elif "GCLK" in pins:
                    if pin == "CLK" and visit(pins["GCLK"], True):
                        self.gates.add(name)
                        found = True
                elif any([visit(out, gated) for out in outputs(cell, pins)]):
                    self.tree[name] = gated
                    found = True
            reaches[net] = found
            return found

        for root in roots:
            visit(root, False)
        missing = self.flops - set(self.flop_gated)
        if missing:
            raise Failure(f"{self.name}: {len(missing)} flops with no traced clock, first {sorted(missing)[0]}")

    # the broadcast network from the broadcast registers through buffers and
    # inverters up to the tiles' lane pins
    def trace_broadcast(self):
        self.broadcast = set()
        nets = [net for name in self.flops if name.startswith(BROADCAST_REGISTER)
                for net in outputs(*self.cells[name])]
        while nets:
            for name, pin in self.sinks[nets.pop()]:
                cell, pins = self.cells[name]
                if set(pins) == {"A", "Y"} and name not in self.broadcast:
                    self.broadcast.add(name)
                    nets.append(pins["Y"])

    # fan-out of the lane_in ports up to the first registers: port buffers,
    # delay cells and, in the tile, the receive lane selects
    def trace_lanes(self):
        self.lane_cone = set()
        self.first_stage = set()
        nets = [port for port, kind in self.ports.items() if kind == "input" and port.startswith("lane_in[")]
        while nets:
            net = nets.pop()
            for name, pin in self.sinks[net]:
                cell, pins = self.cells[name]
                if name in self.flops or "GCLK" in pins or is_macro(cell) or name in self.lane_cone:
                    continue
                self.lane_cone.add(name)
                if PORT_BUFFER.match(self.driver.get(net, "")):
                    self.first_stage.add(name)
                nets.extend(outputs(cell, pins))
        self.lane_buffers = {name for name in self.lane_cone if PORT_BUFFER.match(name)}

    # clock-pin energy per toggle for each flop type, from ungated flops at
    # the full clock rate whose data and output do not toggle
    def estimate_clock_pins(self):
        quiet = defaultdict(list)
        clocked = defaultdict(list)
        for name in self.flops:
            if name not in self.power:
                continue
            cell, (internal, _, _) = self.power[name]
            clock = self.rate(name, "CLK")
            if self.flop_gated[name] or clock < FULL_RATE * self.clock_rate:
                continue
            clocked[cell].append(internal / clock)
            if self.output_rate(name) == 0 and self.activity.get(f"{name}.D", 1) == 0:
                quiet[cell].append(internal / clock)

        self.energy = {}
        self.energy_basis = {}
        for cell in {self.power[name][0] for name in self.flops if name in self.power}:
            base = cell.split("_ASAP7_")[0]
            flavours = [other for other, values in quiet.items() if values and other.split("_ASAP7_")[0] == base]
            if quiet[cell]:
                self.energy[cell] = statistics.median(quiet[cell])
                self.energy_basis[cell] = f"median of {len(quiet[cell])} quiet flops"
            elif flavours:
                self.energy[cell] = statistics.median(quiet[flavours[0]])
                self.energy_basis[cell] = f"no quiet flop, {flavours[0]}'s figure"
            elif clocked[cell]:
                self.energy[cell] = min(clocked[cell])
                self.energy_basis[cell] = f"no quiet flop, least of {len(clocked[cell])} clocked flops"
            else:
                self.energy[cell] = 0.0
                self.energy_basis[cell] = "no flop clocked at peak"

        self.clock_pin = {}
        for name in self.flops:
            if name in self.power:
                cell, (internal, _, _) = self.power[name]
                self.clock_pin[name] = min(internal, self.energy[cell] * self.rate(name, "CLK"))

        self.holding = {name for name in self.flops
                        if not self.flop_gated[name] and self.rate(name, "CLK") >= FULL_RATE * self.clock_rate
                        and self.output_rate(name) < HOLDING * self.clock_rate}

    def group_of(self, name, cell):
        if name in self.gates:
            return "clock gates"
        if name in self.tree:
            return "clock tree behind gates" if self.tree[name] else "clock tree ahead of gates"
        if name in self.flops:
            return "broadcast registers" if name.startswith(BROADCAST_REGISTER) else f"flops {unit_of(name)}"
        if is_macro(cell) or PHYSICAL.match(cell) or not outputs(cell, self.cells[name][1]):
            return None
        if LANE_HOLD.match(name):
            return "lane hold ECO cells"
        if PORT_BUFFER.match(name):
            return "port buffers"
        if HOLD_CELL.match(name):
            return "hold cells on lane inputs" if name in self.lane_cone else "hold cells"
        if name in self.broadcast:
            if REPEATER.match(name):
                return "broadcast repeaters"
            if COLUMN.match(name):
                return "broadcast column buffers"
            return "broadcast trunk inverters" if cell.startswith("INV") else "broadcast repair buffers"
        if name in self.lane_cone:
            return "lane input cells" if self.top else "receive lane selects"
        if REPAIR.match(name):
            return "repair buffers"
        return "rest of logic"

    def classify(self):
        self.rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        self.group = {}
        for name, (cell, values) in self.power.items():
            if name not in self.cells:
                raise Failure(f"{self.name}: {name} has power but is not in the netlist")
            group = self.group_of(name, cell)
            if group is None:
                raise Failure(f"{self.name}: no group takes {name} ({cell})")
            self.group[name] = group
            row = self.rows[group]
            internal = values[0]
            if name in self.flops:
                pin = self.rows["flop clock pins, gated" if self.flop_gated[name] else "flop clock pins, ungated"]
                pin[0] += self.clock_pin[name]
                pin[3] += 1
                internal -= self.clock_pin[name]
            row[0] += internal
            row[1] += values[1]
            row[2] += values[2]
            row[3] += 1

        self.total = [sum(values[index] for _, values in self.power.values()) for index in range(3)]
        grouped = [sum(row[index] for row in self.rows.values()) for index in range(3)]
        if any(abs(a - b) > 1e-9 for a, b in zip(self.total, grouped)):
            raise Failure(f"{self.name}: groups add up to {sum(grouped):.6f} mW, not {sum(self.total):.6f} mW")
        level = self.report["power_mw"] - self.report["macro_power_mw"]
        if abs(sum(self.total) - level) > 0.001:
            raise Failure(f"{self.name}: instances add up to {sum(self.total):.4f} mW, the report gives {level:.4f} mW")

    def sum_power(self, names, parts=(0, 1, 2)):
        return sum(self.power[name][1][index] for name in names if name in self.power for index in parts)

    def table(self):
        lines = [f"{self.name}: {sum(self.total):.4f} mW at the level, clk_core {self.clock_rate:.5g} toggles/s",
                 f"{'group':34} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'cells':>7}"]
        for group, (internal, switching, leakage, count) in sorted(self.rows.items(), key=lambda item: -sum(item[1][:3])):
            lines.append(f"{group:34} {internal:9.4f} {switching:9.4f} {leakage:9.4f} "
                         f"{internal + switching + leakage:9.4f} {count:7d}")
        lines.append(f"{'level':34} {self.total[0]:9.4f} {self.total[1]:9.4f} {self.total[2]:9.4f} "
                     f"{sum(self.total):9.4f} {len(self.power):7d}")
        lines.append("flop clock pins are estimated per cell type and scaled by each flop's CLK toggle rate:")
        for cell in sorted(self.energy):
            lines.append(f"  {cell} {self.energy[cell] * 1e12:.3f} fJ per toggle ({self.energy_basis[cell]})")
        return lines

    def holding_list(self):
        units = defaultdict(lambda: [0, 0.0, 0.0])
        for name in self.holding:
            unit = units[register_of(name)]
            unit[0] += 1
            unit[1] += self.sum_power([name])
            unit[2] += self.clock_pin.get(name, 0.0)
        lines = [f"{self.name}: ungated flops that hold at peak (CLK at the clock rate, output under "
                 f"{HOLDING:.1%} of it): {len(self.holding)} flops, {sum(unit[1] for unit in units.values()):.4f} mW, "
                 f"clock pins {sum(unit[2] for unit in units.values()):.4f} mW",
                 f"{'register':44} {'flops':>6} {'power':>8} {'clock pin':>9}"]
        for register, (count, power, pin) in sorted(units.items(), key=lambda item: (-item[1][0], item[0])):
            lines.append(f"{register:44} {count:6d} {power:8.4f} {pin:9.4f}")
        return lines

    # each lever's reach at this level, in mW
    def levers(self):
        fanout = defaultdict(int)
        for leaf in self.flop_leaf.values():
            fanout[leaf] += 1
        leaf_share = sum(self.sum_power([self.flop_leaf[name]], (0, 1)) / fanout[self.flop_leaf[name]]
                         for name in self.holding if self.flop_leaf[name] in self.tree)
        gating = sum(self.clock_pin.get(name, 0.0) for name in self.holding) + leaf_share

        leaves = set(self.flop_leaf.values())
        tree = self.sum_power(self.tree, (0,)) + self.sum_power([name for name in self.tree if name not in leaves], (1,))

        fixed = {"clock gates", "clock tree ahead of gates", "clock tree behind gates", "hold cells",
                 "hold cells on lane inputs", "lane hold ECO cells"}
        sizing = 0.0
        for name, (cell, values) in self.power.items():
            drive = DRIVE.match(cell)
            group = self.group[name]
            if (drive and group not in fixed and not group.startswith("broadcast ")
                    and float(drive.group(2).replace("p", ".")) > self.smallest[drive.group(1)]):
                sizing += values[0]

        repeaters = [name for name, group in self.group.items()
                     if group.startswith("broadcast ") and group != "broadcast registers"]
        return {
            "clock gating at peak": gating,
            "clock tree": tree,
            "receive lane selects": sum(self.rows["receive lane selects"][:3]),
            "sizing": sizing,
            "delay cells": sum(self.rows["hold cells"][:3]),
            "broadcast repeaters": self.sum_power(repeaters, (0,)),
        }

    def gate_power(self):
        gates = [self.sum_power([name]) for name in self.gates if self.rate(name, "CLK") >= FULL_RATE * self.clock_rate]
        if not gates:
            raise Failure(f"{self.name}: no clock gate clocked at the full rate")
        return statistics.median(gates), len(gates)

    def notes(self, gate):
        registers = {register_of(name) for name in self.holding}
        selects = [name for name in self.first_stage if self.group.get(name) == "receive lane selects"]
        lines = [f"{self.name}: {gate * len(registers):.4f} mW for one new gate at the full clock rate "
                 f"on each of the {len(registers)} holding registers",
                 f"{self.name}: lane_in port buffers {self.sum_power(self.lane_buffers):.4f} mW "
                 f"({len(self.lane_buffers)} cells)"]
        if selects:
            lines.append(f"{self.name}: the lane selects' first stage has {self.sum_power(selects, (0,)):.4f} mW "
                         f"internal power ({len(selects)} cells)")
        lines.append(f"{self.name}: delay cells kept out of the lever: lane hold ECO cells "
                     f"{sum(self.rows['lane hold ECO cells'][:3]):.4f} mW, hold cells on lane inputs "
                     f"{sum(self.rows['hold cells on lane inputs'][:3]):.4f} mW")
        return lines

LEVERS = (
    ("clock gating at peak", "ungated flops that hold at peak and their leaf buffers",
     "clock-pin power of the holding flops plus their share by fanout of their leaf buffers' power, "
     "before the new gates' own power"),
    ("clock tree", "tree buffers and the nets between them",
     "internal power of the tree cells plus the switching of tree nets that drive no flop, "
     "without the leaf nets (flop clock pins and leaf wire)"),
    ("receive lane selects", "the two 32-to-1 selects of each tile",
     "the select cells' whole power, without the lane_in port buffers"),
    ("sizing", "cells above the kit's smallest drive of their function",
     "internal power of those cells outside the clock network, the broadcast network and the delay cells"),
    ("delay cells", "hold cells off the lane inputs",
     "the whole power of the hold repair's cells outside lane_hold* and the lane inputs' paths"),
    ("broadcast repeaters", "repeaters, column buffers, trunk inverters and repair buffers of the broadcast nets",
     "internal power of those cells, not the wire's switching"),
)


def non_scaling(slow, fast):
    return (GRADE_RATIO * slow - fast) / (GRADE_RATIO - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        smallest = kit_drives(args.kit_lef)
        levels = {config: Level(args.signoff / config, smallest) for config in CONFIGS}
    except Failure as failure:
        print(f"power split: {failure}", file=sys.stderr)
        return 1

    lines = []
    for config in CONFIGS:
        lines += levels[config].table() + [""]
    for config in ("xch_tile_1250", "xch_cluster_1250"):
        lines += levels[config].holding_list() + [""]

    figures = {config: levels[config].report for config in CONFIGS}
    power = {
        "tile": [figures[config]["power_mw"] for config in ("xch_tile", "xch_tile_1250")],
        "top level": [figures[config]["power_mw"] - figures[config]["macro_power_mw"]
                      for config in ("xch_cluster", "xch_cluster_1250")],
        "cluster": [figures[config]["power_mw"] for config in ("xch_cluster", "xch_cluster_1250")],
    }
    lines.append("non-scaling part, (r x P1125 - P1250) / (r - 1) with r = 1.25 / 1.125, in mW: P1125, P1250, part")
    for label, (slow, fast) in power.items():
        lines.append(f"{label:10} {slow:9.4f} {fast:9.4f} {non_scaling(slow, fast):9.4f}")
    lines.append("")

    tile = levels["xch_tile_1250"].levers()
    top = levels["xch_cluster_1250"].levers()
    lines.append(f"levers at 1.25 GHz, upper bounds in mW: tile, top level, cluster ({TILES} tiles and the top level)")
    for lever, acts_on, basis in LEVERS:
        lines.append(f"{lever:22} {tile[lever]:8.4f} {top[lever]:8.4f} {TILES * tile[lever] + top[lever]:8.4f}  "
                     f"acts on {acts_on}; {basis}")
    try:
        gate, count = levels["xch_tile_1250"].gate_power()
    except Failure as failure:
        print(f"power split: {failure}", file=sys.stderr)
        return 1
    lines.append(f"a clock gate at the full clock rate draws {gate * 1e3:.3f} uW (median of the tile's {count})")
    lines += levels["xch_tile_1250"].notes(gate) + levels["xch_cluster_1250"].notes(gate)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
