#!/usr/bin/env python3
"""Measure the specification's targets that the sign-off command does not measure, on the final databases."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SLVT_SHARE = 0.28
TILE_UTILIZATION = 0.54
UTILIZATION_HIGH = 0.545
UTILIZATION_LOW = 0.50
CHANNEL_MAX = 10.0
CHAIN_MAX = 600
CHAIN_BALANCE = 1.1
IR_LIMIT_PCT = 3.0
IR_MARGIN = 1.25
POWER_LIMIT_MW = 65.1
RAILS = ("VDD", "VSS")
TILES = 8
TILE_MASTER = "xch_tile"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")


class Missing(Exception):
    pass


class Def:
    def __init__(self, path):
        if not path.is_file():
            raise Missing(f"{path} not found")
        text = path.read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (units and die and section):
            raise Missing(f"{path}: no units, die area or components")
        dbu = float(units.group(1))
        self.die = [float(value) / dbu for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+", text, re.M):
            site, count_x, count_y, step_x = match.groups()
            self.rows.append((site, int(count_x) * int(count_y), float(step_x) / dbu))

        self.components = {}
        for entry in section.group(2).split(";"):
            fields = entry.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise Missing(f"{path}: unparsed component entry '{entry.strip()[:60]}'")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            location = (float(place.group(1)) / dbu, float(place.group(2)) / dbu, place.group(3)) if place else None
            self.components[fields[1].replace("\\", "")] = (fields[2], location)
        if len(self.components) != int(section.group(1)):
            raise Missing(f"{path}: {len(self.components)} components read, {section.group(1)} declared")


def kit_sizes():
    folder = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")) / "lef"
    paths = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise Missing(f"no cell LEF in {folder}")
    sizes = {}
    sites = {}
    for path in paths + sorted(folder.glob("asap7_tech_*.lef")):
        text = path.read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def logic_cells(design):
    return [master for master, _ in design.components.values() if not PHYSICAL_ONLY.match(master)]


def slvt(cells):
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def check_slvt(report, tile, cluster):
    tile_cells = logic_cells(tile)
    tile_slvt, tile_count = slvt(tile_cells)
    report.check(tile_count > 0 and tile_slvt <= SLVT_SHARE * tile_count, "slvt tile",
                 f"{tile_slvt} of {tile_count} cells, {100 * tile_slvt / max(tile_count, 1):.2f}% (at most {100 * SLVT_SHARE:.0f}%)")
    if cluster is None:
        return
    top_cells = [master for master in logic_cells(cluster) if master != TILE_MASTER]
    top_slvt, top_count = slvt(top_cells)
    report.check(top_count > 0 and top_slvt <= SLVT_SHARE * top_count, "slvt top",
                 f"{top_slvt} of {top_count} cells, {100 * top_slvt / max(top_count, 1):.2f}% (at most {100 * SLVT_SHARE:.0f}%)")
    tiles = sum(1 for master in logic_cells(cluster) if master == TILE_MASTER)
    total_slvt = top_slvt + tiles * tile_slvt
    total = top_count + tiles * tile_count
    report.check(tiles == TILES and total_slvt <= SLVT_SHARE * total, "slvt cluster",
                 f"{total_slvt} of {total} cells with {tiles} tiles, {100 * total_slvt / total:.2f}% (at most {100 * SLVT_SHARE:.0f}%)")


def check_utilization(report, tile, sizes, sites):
    unknown = sorted({master for master in logic_cells(tile) if master not in sizes})
    if unknown:
        report.check(False, "utilization tile", f"no LEF size for {', '.join(unknown[:5])}")
        return
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in logic_cells(tile))
    core_area = 0.0
    for site, count, step in tile.rows:
        if site not in sites:
            report.check(False, "utilization tile", f"no LEF size for site {site}")
            return
        core_area += count * step * sites[site][1]
    if core_area == 0:
        report.check(False, "utilization tile", "the final DEF has no rows")
        return
    utilization = cell_area / core_area
    report.check(UTILIZATION_LOW <= utilization <= UTILIZATION_HIGH, "utilization tile",
                 f"{100 * utilization:.2f}% of the core, {cell_area:.1f} of {core_area:.1f} um2 "
                 f"(target {100 * TILE_UTILIZATION:.0f}%, judged {100 * UTILIZATION_LOW:.0f}% to {100 * UTILIZATION_HIGH:.1f}%)")


def check_channels(report, tile, cluster):
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    places = [(name, location) for name, (master, location) in cluster.components.items() if master == TILE_MASTER]
    if len(places) != TILES or any(location is None for _, location in places):
        report.check(False, "channels", f"{len(places)} placed tiles in the cluster DEF, {TILES} expected")
        return
    rows = {}
    for name, (x, y, _) in places:
        rows.setdefault(round(y, 3), []).append((x, name))
    widest = 0.0
    for y, row in sorted(rows.items()):
        row.sort()
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - left_x - width
            widest = max(widest, gap)
            report.check(0 <= gap <= CHANNEL_MAX, f"channel {left} {right}", f"{gap:.3f} um (at most {CHANNEL_MAX:.0f} um)")
    if len(rows) != 2:
        report.check(False, "channels", f"tiles stand in {len(rows)} rows, 2 expected")
        return
    south, north = sorted(rows)
    report.check(north - south >= height, "tile rows", f"north row {north - south - height:.3f} um above the south row's tiles")


def read_chains(path, design=None):
    if not path.is_file():
        raise Missing(f"{path} not found")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise Missing(f"{path}:{number}: unparsed line")
        if design is not None:
            if fields[1] not in design.components:
                raise Missing(f"{path}:{number}: {fields[1]} is not in the cluster DEF")
            if not SCAN_FLOP.match(design.components[fields[1]][0]):
                continue
        chains[fields[0]] = chains.get(fields[0], 0) + 1
    if not chains:
        raise Missing(f"{path} holds no chain")
    return chains


def check_chains(report, tile_chains, spine_chains):
    lengths = [length for _ in range(TILES) for length in tile_chains.values()] + list(spine_chains.values())
    longest = max(lengths)
    shortest = min(lengths)
    report.check(longest <= CHAIN_MAX, "chain length",
                 f"{len(lengths)} chains ({TILES} x {len(tile_chains)} tile, {len(spine_chains)} spine), longest {longest} flops (at most {CHAIN_MAX})")
    report.check(longest <= CHAIN_BALANCE * shortest, "chain balance",
                 f"longest {longest}, shortest {shortest}, ratio {longest / shortest:.3f} (at most {CHAIN_BALANCE})")


def rail_drops(path):
    if not path.is_file():
        raise Missing(f"{path} not found")
    report = json.loads(path.read_text())
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise Missing(f"{path} has no ir items")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not value:
            raise Missing(f"{path}: unparsed ir item '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    return drops


def check_ir(report, grade, tile_report, cluster_report):
    try:
        tile = rail_drops(tile_report)
        cluster = rail_drops(cluster_report)
    except Missing as error:
        report.check(False, f"ir drop {grade}", str(error))
        return
    for rail in RAILS:
        if rail not in tile or rail not in cluster:
            report.check(False, f"ir drop {grade} {rail}", f"no {rail} figure in {tile_report if rail not in tile else cluster_report}")
            continue
        total = IR_MARGIN * (tile[rail] + cluster[rail])
        report.check(total <= IR_LIMIT_PCT, f"ir drop {grade} {rail}",
                     f"{IR_MARGIN} x ({tile[rail]:.3f}% tile + {cluster[rail]:.3f}% top) = {total:.3f}% (at most {IR_LIMIT_PCT:.0f}%)")


def check_power(report, grade, cluster_report):
    if not cluster_report.is_file():
        report.check(False, f"power {grade}", f"{cluster_report} not found")
        return
    figures = json.loads(cluster_report.read_text()).get("figures", {})
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)):
        report.check(False, f"power {grade}", f"no power_mw figure in {cluster_report}")
        return
    report.check(power <= POWER_LIMIT_MW, f"power {grade}",
                 f"{power:.3f} mW at peak exchange (at most {POWER_LIMIT_MW} mW)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", type=Path, default=Path("build/xch_tile/final.def"))
    parser.add_argument("--cluster-def", type=Path, default=Path("build/xch_cluster/final.def"))
    parser.add_argument("--tile-chains", type=Path, default=Path("build/xch_tile/scan_chains.txt"))
    parser.add_argument("--cluster-chains", type=Path, default=Path("build/xch_cluster/scan_chains.txt"))
    parser.add_argument("--ir", nargs=3, action="append", metavar=("GRADE", "TILE_REPORT", "CLUSTER_REPORT"),
                        help="a grade's sign-off reports of both levels; default both grades in build/signoff")
    parser.add_argument("--power", nargs=2, action="append", metavar=("GRADE", "CLUSTER_REPORT"),
                        help="a grade's cluster sign-off report for the power target; default those of --ir")
    args = parser.parse_args()

    report = Report()

    tile = cluster = None
    try:
        tile = Def(args.tile_def)
    except Missing as error:
        report.check(False, "tile database", str(error))
    try:
        cluster = Def(args.cluster_def)
    except Missing as error:
        report.check(False, "cluster database", str(error))

    if tile is not None:
        check_slvt(report, tile, cluster)
        try:
            sizes, sites = kit_sizes()
            check_utilization(report, tile, sizes, sites)
        except Missing as error:
            report.check(False, "utilization tile", str(error))
    if tile is not None and cluster is not None:
        check_channels(report, tile, cluster)

    try:
        tile_chains = read_chains(args.tile_chains)
        if cluster is None:
            raise Missing("the spine chains need the cluster DEF")
        check_chains(report, tile_chains, read_chains(args.cluster_chains, cluster))
    except Missing as error:
        report.check(False, "chains", str(error))

    # the drop at each grade's peak-exchange power, from that grade's sign-off
    grades = args.ir or [("1125", "build/signoff/xch_tile/report.json", "build/signoff/xch_cluster/report.json"),
                         ("1250", "build/signoff/xch_tile_1250/report.json", "build/signoff/xch_cluster_1250/report.json")]
    for grade, tile_report, cluster_report in grades:
        check_ir(report, grade, Path(tile_report), Path(cluster_report))

    # the cluster's power at peak exchange, tiles included, at each grade
    for grade, cluster_report in args.power or [(grade, cluster_report) for grade, _, cluster_report in grades]:
        check_power(report, grade, Path(cluster_report))

    print(f"targets: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
