#!/usr/bin/env python3
# Static IR drop of both levels together

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
RAILS = {"VDD": "power", "VSS": "ground"}

# Distance in um under which two points are the same node
SAME_NODE_UM = 0.0006

# Greatest distance in um of a strap's feed node from its middle
FEED_SNAP_UM = 1.0


class CheckError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise CheckError(f"{path} is empty")
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path} line {line}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{path} line {line}: {text!r} is not finite")
    return value


def read_voltages(path, net):
    """Rows of instance, layer, x, y and drop in V, with every line parsed."""
    path = need(path)
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != VOLTAGE_HEADER:
            raise CheckError(f"{path} has the header {header}, not {VOLTAGE_HEADER}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise CheckError(f"{path} line {line} has {len(row)} fields: {row}")
            instance, terminal, layer = row[0], row[1], row[2]
            if terminal != net:
                raise CheckError(f"{path} line {line} is on terminal {terminal}, not {net}")
            x, y, volts = (number(text, path, line) for text in row[3:6])
            nodes.append((instance, layer, x, y, volts))
    if not nodes:
        raise CheckError(f"{path} holds no nodes")
    return nodes


def read_log(path):
    """Supply, total power and worst drop from the solver's report."""
    path = need(path)
    text = path.read_text()
    fields = {}
    for key, label in (("supply", "Supply voltage"), ("power", "Total power"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*(V|W)\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path} has no line '{label}'")
        fields[key] = number(match.group(1), path, label)
    return fields


def read_tcl_list(path, name):
    """The quoted items of one 'set ::so::NAME [list ...]' line of the analysis script."""
    path = need(path)
    with open(path) as handle:
        for text in handle:
            if text.startswith(f"set ::so::{name} [list "):
                return re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    raise CheckError(f"{path} sets no ::so::{name}")


def read_report(path):
    path = need(path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}") from None
    for key in ("verdict", "inputs", "figures"):
        if key not in report:
            raise CheckError(f"{path} has no '{key}'")
    return report


def file_hash(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_partitions(def_path, master):
    """Origin and orientation of each instance of the partition in the top's DEF."""
    path = need(def_path)
    units = None
    partitions = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for text in handle:
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            match = pattern.match(text)
            if match:
                partitions[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            if text.startswith("END COMPONENTS"):
                break
    if units is None:
        raise CheckError(f"{path} has no UNITS line")
    if not partitions:
        raise CheckError(f"{path} places no instance of {master}")
    result = {}
    for name, (x, y, orient) in partitions.items():
        if orient != "N":
            raise CheckError(f"{path}: {name} is placed {orient}; only N is handled")
        result[name] = (x / units, y / units)
    return result


def read_macro(lef_path, net):
    """Size and supply-pin rectangles (layer, x0, y0, x1, y1) of the partition's abstract."""
    path = need(lef_path)
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    pin = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro or not size or not pin:
        raise CheckError(f"{path} has no MACRO, SIZE or PIN {net}")
    rects = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *(number(word, path, "RECT") for word in words[1:5])))
    if not rects:
        raise CheckError(f"{path} gives pin {net} no rectangle")
    return macro.group(1), (number(size.group(1), path, "SIZE"), number(size.group(2), path, "SIZE")), rects


def read_bumps(path, net):
    """Bump centres of one rail, each the middle of a cluster of source points."""
    path = need(path)
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"][net]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"{path} gives no sources for {net}: {error}") from None
    points = [(float(x), float(y)) for _, x, y in sources]
    clusters = []
    for point in points:
        joined = [cluster for cluster in clusters
                  if any(math.dist(point, other) < 6.0 for other in cluster)]
        merged = [point]
        for cluster in joined:
            merged.extend(cluster)
            clusters.remove(cluster)
        clusters.append(merged)
    bumps = []
    for cluster in clusters:
        xs = [x for x, _ in cluster]
        ys = [y for _, y in cluster]
        bumps.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return sorted(bumps), points


def read_current_rows(path):
    """Segments of the solver's current file: both ends (layer, x, y) and the current."""
    path = need(path)
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != CURRENT_HEADER:
            raise CheckError(f"{path} has the header {header}, not {CURRENT_HEADER}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(CURRENT_HEADER):
                raise CheckError(f"{path} line {line} has {len(row)} fields: {row}")
            x0, y0, x1, y1, amps = (number(row[index], path, line) for index in (1, 2, 4, 5, 6))
            rows.append((row[0], x0, y0, row[3], x1, y1, amps))
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def read_injection(rows, centres, width, ohms_per_square):
    """Current into each partition strap at its injection node, and the M6 drop to its neighbours.

    The solver feeds a strap at the M6 node nearest its middle, which lies on
    the middle itself unless no node of the top's grid falls there. A node of
    the strap's own line within FEED_SNAP_UM of the middle stands in for it.
    """
    on_line = {}
    for layer0, x0, y0, layer1, x1, y1, _ in rows:
        for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
            if layer == "M6":
                on_line.setdefault(round(y / SAME_NODE_UM), set()).add(round(x / SAME_NODE_UM))
    by_point = {}
    feeds = []
    for index, (x, y) in enumerate(centres):
        line = round(y / SAME_NODE_UM)
        near = min(on_line.get(line, ()), key=lambda node: abs(node - x / SAME_NODE_UM), default=None)
        if near is None or abs(near * SAME_NODE_UM - x) > FEED_SNAP_UM:
            continue
        by_point[(near, line)] = index
        feeds.append(abs(near * SAME_NODE_UM - x))
    segments = [[] for _ in centres]

    def find(x, y):
        return by_point.get((round(x / SAME_NODE_UM), round(y / SAME_NODE_UM)))

    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        for layer, x, y, other_layer, other_x, other_y in ((layer0, x0, y0, layer1, x1, y1),
                                                           (layer1, x1, y1, layer0, x0, y0)):
            here = find(x, y) if layer == "M6" else None
            if here is None:
                continue
            if other_layer == "M6":
                ohms = ohms_per_square * math.dist((x, y), (other_x, other_y)) / width
            else:
                ohms = 0.0
            segments[here].append((abs(amps), ohms))
    return segments, max(feeds, default=0.0)


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the partition's static IR drop per rail.")
    parser.add_argument("--port-dir", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-dir", required=True, help="sign-off output folder of the top")
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    parser.add_argument("--port-lef", required=True, help="abstract of the partition")
    parser.add_argument("--sources", required=True, help="TOML file with the top's supply sources")
    parser.add_argument("--root", default=".", help="folder that the reports' input paths start from")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--scale", type=float, required=True, help="power factor of the requirement")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the requirement in %%")
    parser.add_argument("--top-share-pct", type=float, required=True, help="share of the top at 1.0 times")
    parser.add_argument("--port-share-pct", type=float, required=True, help="share of a partition at 1.0 times")
    parser.add_argument("--worst", type=int, default=10, help="top nodes to list per rail")
    options = parser.parse_args()
    try:
        failures = run(options)
    except CheckError as error:
        say(f"ir total: FAIL: {error}")
        return 1
    if failures:
        for failure in failures:
            say(f"ir total: FAIL: {failure}")
        return 1
    say("ir total: PASS")
    return 0


def run(options):
    port_dir = Path(options.port_dir)
    top_dir = Path(options.top_dir)
    root = Path(options.root)
    failures = []

    # Check that both levels were signed off on matching layouts
    say(f"ir total: partition run {port_dir}, top run {top_dir}")
    port_report = read_report(port_dir / "report.json")
    top_report = read_report(top_dir / "report.json")
    for name, report in (("partition", port_report), ("top", top_report)):
        if report["verdict"] != "PASS":
            failures.append(f"the {name}'s sign-off verdict is {report['verdict']}")
    shared = sorted(set(port_report["inputs"]) & set(top_report["inputs"]))
    layouts = [key for key in shared if key.endswith((".gds", ".def"))]
    if not layouts:
        raise CheckError("the two reports name no layout in common")
    for key in shared:
        if port_report["inputs"][key] != top_report["inputs"][key]:
            raise CheckError(f"the partition's run and the top's run read different {key}")
    say(f"ir total: both runs read the same {', '.join(layouts)}")
    for path, key in ((options.top_def, "top DEF"), (options.port_lef, "partition abstract")):
        relative = Path(os.path.relpath(os.path.abspath(path), os.path.abspath(root))).as_posix()
        if relative not in top_report["inputs"]:
            raise CheckError(f"the top's report names no input {relative} ({key})")
        if file_hash(path) != top_report["inputs"][relative]:
            raise CheckError(f"{path} ({key}) is not the file that the top's run read")
    say("ir total: the top DEF and the partition abstract are the ones the top's run read")

    # Place the partitions
    master, (port_width, port_height), _ = read_macro(options.port_lef, "VDD")
    partitions = read_partitions(options.top_def, master)
    say(f"ir total: {len(partitions)} instances of {master} in the top: {', '.join(sorted(partitions))}")

    supply = options.supply
    scale = options.scale
    limit_mv = options.limit_pct / 100 * supply * 1000
    port_power_w = port_report["figures"].get("power_mw")
    if port_power_w is None:
        raise CheckError("the partition's report has no power_mw")
    port_power_w /= 1000
    summary = []

    for net, rail in RAILS.items():
        say()
        say(f"== {net} ({rail} rail)")

        # Read both levels' nodes and logs
        port_log = read_log(port_dir / "ir" / f"{net}.log")
        top_log = read_log(top_dir / "ir" / f"{net}.log")
        expected_supply = supply if rail == "power" else 0.0
        for name, log in (("partition", port_log), ("top", top_log)):
            if abs(log["supply"] - expected_supply) > 1e-6:
                raise CheckError(f"the {name}'s {net} analysis ran at {log['supply']} V, not {expected_supply} V")

        def drop(volts):
            return supply - volts if rail == "power" else volts

        port_nodes = read_voltages(port_dir / "ir" / f"{net}.voltage.csv", net)
        top_nodes = read_voltages(top_dir / "ir" / f"{net}.voltage.csv", net)
        port_worst = max(port_nodes, key=lambda node: drop(node[4]))
        port_worst_mv = 1000 * drop(port_worst[4])
        for name, nodes, log in (("partition", port_nodes, port_log), ("top", top_nodes, top_log)):
            worst_mv = 1000 * max(drop(node[4]) for node in nodes)
            if abs(worst_mv - 1000 * log["worst"]) > 0.01 * 1000 * log["worst"] + 0.001:
                failures.append(f"the {name}'s {net} nodes give a worst drop of {worst_mv:.3f} mV, "
                                f"its log {1000 * log['worst']:.3f} mV")
        say(f"partition: {len(port_nodes)} nodes, worst {port_worst_mv:.3f} mV at {port_worst[0]} "
            f"({port_worst[2]:.2f}, {port_worst[3]:.2f}) um of the partition")

        # Check that the top drew the partition's own power
        watts = read_tcl_list(top_dir / "ir" / f"{net}.tcl", "watts")
        if len(watts) % 2:
            raise CheckError(f"the top's {net} power list has an odd length")
        top_watts = {watts[index]: watts[index + 1] for index in range(0, len(watts), 2)}
        for name in sorted(partitions):
            if name not in top_watts:
                raise CheckError(f"the top's {net} analysis gives {name} no power")
            drawn = float(top_watts[name])
            if abs(drawn - port_power_w) > 0.005 * port_power_w:
                raise CheckError(f"the top's {net} analysis draws {1000 * drawn:.3f} mW in {name}, "
                                 f"the partition's run {1000 * port_power_w:.3f} mW")
        say(f"partition power: {1000 * port_power_w:.3f} mW in each instance at both levels")

        # Add the two levels for each partition
        rows = []
        for name in sorted(partitions):
            fed = [node for node in top_nodes if node[0] == name]
            if not fed:
                raise CheckError(f"{name} has no {net} node in the top's analysis")
            drops = [1000 * drop(node[4]) for node in fed]
            top_mv = max(drops)
            total_mv = top_mv + port_worst_mv
            rows.append((name, top_mv, sum(drops) / len(drops), len(fed), port_worst_mv, total_mv))
        own = [node for node in top_nodes if node[0] not in partitions]
        own_worst = max(own, key=lambda node: drop(node[4]))
        own_mv = 1000 * drop(own_worst[4])
        rows.append(("top cells", own_mv, own_mv, len(own), 0.0, own_mv))

        say(f"{'where':<10} {'nodes':>6} {'top mV':>8} {'mean mV':>8} {'part mV':>8} {'sum mV':>8} "
            f"{f'x{scale:g} mV':>9} {'% of V':>7} {'margin':>7}")
        for name, top_mv, mean_mv, count, part_mv, total_mv in rows:
            scaled_mv = scale * total_mv
            percent = 100 * scaled_mv / (supply * 1000)
            say(f"{name:<10} {count:>6} {top_mv:>8.3f} {mean_mv:>8.3f} {part_mv:>8.3f} {total_mv:>8.3f} "
                f"{scaled_mv:>9.3f} {percent:>7.3f} {options.limit_pct - percent:>7.3f}")
            if scaled_mv > limit_mv:
                failures.append(f"{net} at {name}: {scaled_mv:.3f} mV at {scale:g} times the power is "
                                f"{percent:.3f}% of {supply} V, over {options.limit_pct}%")
        worst = max(rows, key=lambda row: row[5])
        worst_pct = 100 * scale * worst[5] / (supply * 1000)
        say(f"worst: {worst[0]}, {scale * worst[5]:.3f} mV = {worst_pct:.3f}% against {options.limit_pct}%, "
            f"margin {options.limit_pct - worst_pct:.3f} points ({limit_mv - scale * worst[5]:.3f} mV)")

        # Hold each level to its share at the virus power
        top_share_mv = max(row[1] for row in rows)
        for name, level_mv, share in (("top", top_share_mv, options.top_share_pct),
                                      ("partition", port_worst_mv, options.port_share_pct)):
            percent = 100 * level_mv / (supply * 1000)
            state = "within" if percent <= share else "OVER"
            say(f"share at 1.0 times: {name} {level_mv:.3f} mV = {percent:.3f}%, {state} its {share}%")
            if percent > share:
                failures.append(f"{net}: the {name}'s {percent:.3f}% at 1.0 times is over its share of {share}%")

        # Locate the peak of the top's map
        bumps, points = read_bumps(options.sources, net)
        ranked = sorted(top_nodes, key=lambda node: drop(node[4]), reverse=True)

        def place(node):
            name, layer, x, y, _ = node
            owner = "top logic"
            for partition, (left, bottom) in partitions.items():
                if name == partition:
                    owner = f"partition {partition} (its supply node)"
                elif left <= x <= left + port_width and bottom <= y <= bottom + port_height:
                    owner = f"inside {partition}"
            bump = min(bumps, key=lambda centre: math.dist(centre, (x, y)))
            point = min(points, key=lambda centre: math.dist(centre, (x, y)))
            return owner, bump, math.dist(bump, (x, y)), math.dist(point, (x, y))

        peak = ranked[0]
        owner, bump, bump_um, point_um = place(peak)
        say(f"peak: {1000 * drop(peak[4]):.3f} mV at {peak[0]} on {peak[1]}, ({peak[2]:.3f}, {peak[3]:.3f}) um, "
            f"{owner}; nearest {net} bump ({bump[0]:.1f}, {bump[1]:.1f}) um is {bump_um:.1f} um away, "
            f"nearest source point {point_um:.1f} um ({len(bumps)} {net} bumps)")
        say(f"{options.worst} worst top nodes:")
        for node in ranked[:options.worst]:
            owner, bump, bump_um, _ = place(node)
            say(f"  {1000 * drop(node[4]):7.3f} mV  ({node[2]:8.3f}, {node[3]:8.3f}) um  {node[1]}  "
                f"{node[0]}  [{owner}, {bump_um:.1f} um from bump ({bump[0]:.0f}, {bump[1]:.0f})]")

        # Split off the M6 part of each partition's injection
        # The top's analysis feeds each partition strap at its middle, so the
        # strap itself carries the whole strap current to the first M7 crossing.
        _, _, rects = read_macro(options.port_lef, net)
        ohms = read_tcl_list(top_dir / "ir" / f"{net}.tcl", "ohms")
        layer_ohms = {ohms[index]: float(ohms[index + 1]) for index in range(0, len(ohms), 2)}
        strap_layers = {rect[0] for rect in rects}
        if strap_layers != {"M6"}:
            raise CheckError(f"the partition's {net} pins are on {sorted(strap_layers)}, not M6 alone")
        widths = {round(min(x1 - x0, y1 - y0), 4) for _, x0, y0, x1, y1 in rects}
        if len(widths) != 1:
            raise CheckError(f"the partition's {net} straps have widths {sorted(widths)}")
        width = widths.pop()
        centres = []
        for name in sorted(partitions):
            left, bottom = partitions[name]
            centres.extend((left + (x0 + x1) / 2, bottom + (y0 + y1) / 2) for _, x0, y0, x1, y1 in rects)
        local_mv = {}
        currents = read_current_rows(top_dir / "ir" / f"{net}.current.csv")
        segments, snapped = read_injection(currents, centres, width, layer_ohms["M6"])
        say(f"injection: {len(rects)} straps a partition, fed at their middles, the farthest feed "
            f"{snapped:.3f} um from its middle; M6 {layer_ohms['M6']} ohm/sq, {width} um wide")
        say(f"{'partition':<10} {'mA in':>7} {'mA P/V':>7} {'star mV':>8} {'M7 side worst mV':>17} {'mean mV':>8} "
            f"{'local M6 mV':>12}")
        for order, name in enumerate(sorted(partitions)):
            straps = segments[order * len(rects):(order + 1) * len(rects)]
            if any(not strap for strap in straps):
                raise CheckError(f"{name}: a {net} strap middle has no segment in the top's current file")
            amps = sum(current for strap in straps for current, _ in strap)
            if abs(amps - port_power_w / supply) > 0.02 * port_power_w / supply:
                raise CheckError(f"{name}: the {net} strap middles take {1000 * amps:.3f} mA, "
                                 f"not the partition's {1000 * port_power_w / supply:.3f} mA")
            star_mv = next(row[1] for row in rows if row[0] == name)
            beyond = [star_mv - 1000 * current * resistance for strap in straps for current, resistance in strap]
            local_mv[name] = star_mv - max(beyond)
            say(f"{name:<10} {1000 * amps:>7.3f} {1000 * port_power_w / supply:>7.3f} {star_mv:>8.3f} "
                f"{max(beyond):>17.3f} {sum(beyond) / len(beyond):>8.3f} {star_mv - max(beyond):>12.3f}")

        # Read the top's grid along each partition's north edge
        # A point load at the middle raises the grid there by more than an even
        # load along the straps would. By reciprocity the middle's drop under
        # an even load is about the mean of the point load's profile, so the
        # estimate takes the middle's excess over the mean off the star.
        say("top cells along the north edge of each partition (within 3 um, worst of each 2 um of x):")
        for name in sorted(partitions):
            left, bottom = partitions[name]
            top_edge = bottom + port_height
            middle = left + port_width / 2
            bins = {}
            for node in own:
                if top_edge < node[3] <= top_edge + 3.0 and left <= node[2] <= left + port_width:
                    index = int((node[2] - left) // 2.0)
                    bins[index] = max(bins.get(index, 0.0), 1000 * drop(node[4]))
            centre = [value for index, value in bins.items() if abs(left + 2.0 * index + 1.0 - middle) <= 3.0]
            if len(bins) < 0.5 * port_width / 2.0 or not centre:
                raise CheckError(f"too few top cells along the north edge of {name} to read the grid")
            mean_mv = sum(bins.values()) / len(bins)
            lowest = min(bins, key=bins.get)
            highest = max(bins, key=bins.get)
            star_mv = next(row[1] for row in rows if row[0] == name)
            spread_mv = star_mv - local_mv[name] - max(0.0, max(centre) - mean_mv)
            say(f"  {name}: middle {max(centre):.3f} mV, mean {mean_mv:.3f}, lowest {bins[lowest]:.3f} at x "
                f"{left + 2.0 * lowest + 1.0:.0f}, highest {bins[highest]:.3f} at x {left + 2.0 * highest + 1.0:.0f}; "
                f"star {star_mv:.3f} mV, with the load spread along the straps about {spread_mv:.3f} mV at the middle")

        summary.append((net, worst[0], scale * worst[5], worst_pct))

    say()
    for net, where, scaled_mv, percent in summary:
        say(f"ir total: {net} worst {where}: {scaled_mv:.3f} mV = {percent:.3f}% of {supply} V at {scale:g} times "
            f"the power, limit {options.limit_pct}%, margin {options.limit_pct - percent:.3f} points")
    return failures


if __name__ == "__main__":
    sys.exit(main())
