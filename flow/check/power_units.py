#!/usr/bin/env python3
# Power by unit, by kind and memory enable duty

import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units of each level by instance name
# A register or macro carries its unit in its name; the first rule that
# matches wins. Cells that synthesis or the layout named on their own take
# the unit of the logic they drive (see attribute_by_connection).
PORT_UNITS = [
    (r"^u_fetch\.", "header extract and fetch"),
    (r"^u_collect\.g_lane\[(\d+)\]\.", "GHASH lane {0}"),
    (r"^u_collect\.", "collector"),
    (r"^u_tag\.", "tag check"),
    (r"^u_replay\.", "replay window"),
    (r"^u_table\.", "pending table"),
    (r"^u_egress\.", "egress"),
    (r"^u_install\.", "install target"),
]
TOP_UNITS = [
    (r"^u_ahb_slave\.", "AHB slave"),
    (r"^u_cdc_handshake\.", "crossing handshake"),
    (r"^u_install_engine\.", "install engine"),
    (r"^u_stats_arbiter\.", "stats arbiter"),
    (r"^u_stats_bank\[(\d+)\]\.", "stats bank {0}"),
    (r"^g_(east|west)\[\d+\]\.", "band stages"),
    (r"^u_(core|fabric)_reset_sync\.", "reset synchronizers"),
    (r"^port_buf_", "port buffers"),
]
COMMON_UNITS = [
    (r"^(clkbuf_|memory_clock_buf_|u_port\d+_clock_buf_)", "clock tree"),
    (r"^spare_", "spare cells"),
    (r"^scan_en_chain", "scan enable tree"),
    (r"^(FILLER_|TAP_|PHY_EDGE_)", "fill, decap and taps"),
]
CLOCK_TREE = re.compile(r"^(clkbuf_|memory_clock_buf_|u_port\d+_clock_buf_)")
HOLD = re.compile(r"^hold\d+$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\[\d+(?::\d+)?\])|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.DOTALL)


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


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text!r} is not finite")
    return value


def read_instances(path):
    """Each instance's cell and its internal, switching, leakage and total power in W."""
    path = need(path)
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TSV_HEADER:
            raise CheckError(f"{path} has the header {header}, not {TSV_HEADER}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(TSV_HEADER):
                raise CheckError(f"{path} line {line} has {len(row)} fields")
            values = [number(text, f"{path} line {line}") for text in row[2:]]
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise CheckError(f"{path} line {line}: the parts do not add up to the total")
            if row[0] in rows:
                raise CheckError(f"{path} line {line}: {row[0]} is listed twice")
            rows[row[0]] = (row[1], *values)
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_report(path):
    path = need(path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CheckError(f"{path} has no figures")
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise CheckError(f"{path} has no figure {key}")
    return report


def read_config(path, root):
    """The configuration with its included files, as one dictionary of power keys and macros."""
    path = need(path)
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}") from None
    power = dict(config.get("power", {}))
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        included = read_config(root / name, root)
        for key, value in included["power"].items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power.setdefault(key, value)
    return {"power": power, "macro": config.get("macro", [])}


def read_pin_directions(lef_paths):
    """Direction of each pin of each cell, from the LEF files."""
    directions = {}
    for lef in lef_paths:
        text = need(lef).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.MULTILINE | re.DOTALL):
                found = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.MULTILINE)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.MULTILINE)
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                base = re.sub(r"\[\d+\]$", "", pin.group(1))
                pins[base] = found.group(1).upper() if found else "INOUT"
    if not directions:
        raise CheckError("the LEF files define no cell")
    return directions


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, select, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif select is not None:
            yield ("select", select)
        else:
            yield ("punct", other)


def read_netlist(path, directions):
    """Cell, input nets and output nets of each instance of a flat netlist, and the assigns as net pairs."""
    path = need(path)
    stream = list(tokens(path.read_text()))
    instances = {}
    aliases = []
    position = 0

    def net_list(start):
        """Nets of one connection expression up to its closing parenthesis."""
        nets = []
        index = start
        depth = 0
        while True:
            kind, value = stream[index]
            if kind == "punct" and value == ")" and depth == 0:
                return nets, index + 1
            if kind == "punct" and value == "{":
                depth += 1
            elif kind == "punct" and value == "}":
                depth -= 1
            elif kind == "name":
                if index + 1 < len(stream) and stream[index + 1][0] == "select":
                    nets.append(value + stream[index + 1][1])
                    index += 1
                else:
                    nets.append(value)
            index += 1

    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value in ("module", "input", "output", "inout", "wire"):
            while stream[position] != ("punct", ";"):
                position += 1
            position += 1
            continue
        if kind == "name" and value == "assign":
            statement = []
            position += 1
            while stream[position] != ("punct", ";"):
                statement.append(stream[position])
                position += 1
            position += 1
            joined = [text + (statement[i + 1][1] if i + 1 < len(statement) and statement[i + 1][0] == "select" else "")
                      for i, (token_kind, text) in enumerate(statement) if token_kind == "name"]
            if len(joined) == 2:
                aliases.append((joined[0], joined[1]))
            continue
        if kind == "name" and value == "endmodule":
            position += 1
            continue
        if kind == "name" and position + 2 < len(stream) and stream[position + 1][0] == "name" \
                and stream[position + 2] == ("punct", "("):
            cell = value
            name = stream[position + 1][1]
            if cell not in directions:
                raise CheckError(f"{path}: instance {name} is of {cell}, which no LEF defines")
            inputs, outputs = [], []
            position += 3
            while stream[position] != ("punct", ")"):
                if stream[position] == ("punct", ","):
                    position += 1
                    continue
                if stream[position] != ("punct", ".") or stream[position + 1][0] != "name" \
                        or stream[position + 2] != ("punct", "("):
                    raise CheckError(f"{path}: connection of {name} not understood near {stream[position:position + 3]}")
                pin = stream[position + 1][1]
                nets, position = net_list(position + 3)
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{path}: {cell} has no pin {pin} in its LEF")
                (outputs if direction == "OUTPUT" else inputs).extend(nets)
            if stream[position + 1] != ("punct", ";"):
                raise CheckError(f"{path}: instance {name} does not end with ');'")
            position += 2
            instances[name] = (cell, inputs, outputs)
            continue
        raise CheckError(f"{path}: statement not understood at {stream[position:position + 4]}")
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances, aliases


def unit_by_name(name, rules):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def attribute_by_connection(instances, aliases, units):
    """Give each unnamed cell the unit of the nearest named cell that it drives, else that drives it."""
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (_, inputs, outputs) in instances.items():
        for net in outputs:
            drivers[find(net)].append(name)
        for net in inputs:
            loads[find(net)].append(name)

    # Walk back from every named register and cell, breadth first
    # Macros and partitions pass their unit on in neither direction, so
    # that the logic around a memory counts in the unit that uses it.
    queue = deque(sorted(name for name in instances if name in units and not units[name].startswith(("memory ", "partition "))))
    while queue:
        name = queue.popleft()
        for net in instances[name][1]:
            for driver in drivers[find(net)]:
                if driver not in units:
                    units[driver] = units[name]
                    queue.append(driver)

    # Then forward, for logic that only drives ports
    queue = deque(sorted(name for name in units if not units[name].startswith(("memory ", "partition "))))
    while queue:
        name = queue.popleft()
        if name not in instances:
            continue
        for net in instances[name][2]:
            for load in loads[find(net)]:
                if load not in units:
                    units[load] = units[name]
                    queue.append(load)


def read_activity(path):
    """Toggle rate and static probability of each pin that the power check annotated."""
    path = need(path)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    applied = False
    with open(path) as handle:
        for line, text in enumerate(handle, start=1):
            text = text.rstrip("\n")
            if not text:
                continue
            # The values end where the loop that applies them begins
            if text.startswith("foreach {objects setter}"):
                applied = True
                break
            match = pattern.match(text)
            if not match:
                raise CheckError(f"{path} line {line} not understood: {text[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (number(match.group(2), f"{path} line {line}"), number(match.group(3), f"{path} line {line}"))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    if not applied:
        raise CheckError(f"{path} ends before the loop that applies its values")
    return activity


def read_leakage(paths):
    """Leakage of each cell in W, in the state-independent value of each Liberty file."""
    leakage = {}
    for path in paths:
        path = need(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?\s*;', text)
        if not unit:
            raise CheckError(f"{path} gives no leakage_power_unit")
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
        cells = re.split(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
        if len(cells) < 3:
            raise CheckError(f"{path} defines no cell")
        for name, body in zip(cells[1::2], cells[2::2]):
            # Take the cell's total, else its unconditioned VDD leakage, else the mean over its states
            total = re.search(r"cell_leakage_power\s*:\s*([^;\s]+)\s*;", body)
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
            if total:
                value = number(total.group(1), f"{path} cell {name}")
            elif groups:
                plain = [group for group in groups if "when" not in group and "VSS" not in group]
                states = [group for group in groups if "when" in group and "VSS" not in group]
                chosen = plain or states
                if not chosen:
                    raise CheckError(f"{path} cell {name} has no VDD leakage")
                values = [number(re.search(r"value\s*:\s*([^;\s]+)\s*;", group).group(1), f"{path} cell {name}")
                          for group in chosen]
                value = sum(values) / len(values)
            else:
                raise CheckError(f"{path} cell {name} gives no leakage")
            leakage[name] = value * scale
    return leakage


def vt_class(cell):
    if cell.startswith("fakeram"):
        return "SRAM macros (typical view)"
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    say("  ".join(text.ljust(width) if i == 0 else text.rjust(width) for i, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        say("  ".join(str(text).ljust(width) if i == 0 else str(text).rjust(width)
                      for i, (text, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["auth_port", "grebe_auth"])
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run")
    parser.add_argument("--run-dir", required=True, help="the sign-off run's output folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--root", default=".", help="the project's root, for the configuration's paths")
    parser.add_argument("--liberty", nargs="*", default=[], help="views whose leakage is summed by threshold class")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    args = parser.parse_args()
    root = Path(args.root)
    run = Path(args.run_dir)

    # Read the run
    say(f"power units: {args.level} from {run}")
    report = read_report(run / "report.json")
    figures = report["figures"]
    config = read_config(root / args.config, root)
    window = (config["power"].get("from_ns"), config["power"].get("to_ns"))
    rows = read_instances(run / "power" / "instances.tsv")
    directions = read_pin_directions(args.lef)
    instances, aliases = read_netlist(run / "layout" / "final.v", directions)
    if None not in window and abs(figures["workload_ns"] - (window[1] - window[0])) > 0.01:
        raise CheckError(f"the run averages {figures['workload_ns']} ns, not the configuration's window "
                         f"of {window[1] - window[0]:.1f} ns")
    missing = sorted(set(instances) - set(rows))
    if missing:
        raise CheckError(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")
    say(f"power units: {len(rows)} power rows, {len(instances)} netlist cells, window {window[0]} to {window[1]} ns, "
        f"workload_ns {figures['workload_ns']}")

    # Power that the power check adds to the instances' own
    # Macros get the specification's rate, and a hardened partition its own run's power.
    added = {}
    macro_rate = config["power"].get("macro_mw", {})
    partition_mw = None
    for macro in config["macro"]:
        if "report" in macro:
            partition_report = read_report(root / macro["report"])
            partition_mw = partition_report["figures"]["power_mw"]
            if abs(partition_report["figures"]["workload_ns"] - figures["workload_ns"]) > 0.01:
                raise CheckError(f"{macro['report']} averages {partition_report['figures']['workload_ns']} ns "
                                 f"and this run {figures['workload_ns']} ns")
            say(f"power units: partition {macro['name']} at {partition_mw:.3f} mW from {macro['report']}, "
                f"window of {partition_report['figures']['workload_ns']} ns")
            for name, (cell, *_) in rows.items():
                if cell == macro["name"]:
                    added[name] = partition_mw
    for name, (cell, *_) in rows.items():
        if cell in macro_rate:
            added[name] = macro_rate[cell]

    # Units by name, then by connection
    rules = (PORT_UNITS if args.level == "auth_port" else TOP_UNITS) + COMMON_UNITS
    units = {}
    for name, (cell, *_) in rows.items():
        if cell.startswith("fakeram"):
            units[name] = "memory " + name.split(".")[0]
        elif name in added:
            units[name] = "partition " + name
        else:
            unit = unit_by_name(name, rules)
            if unit:
                units[name] = unit
    attribute_by_connection(instances, aliases, units)

    # Sum by unit and by kind
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        extra = added.get(name, 0.0) / 1000.0
        unit = units.get(name, "not attributed")
        if cell.startswith("fakeram") or name in added:
            kind = "macros"
        elif CLOCK_TREE.match(name):
            kind = "clock tree buffers"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif name.startswith(("FILLER_", "TAP_", "PHY_EDGE_")):
            kind = "fill, decap and taps"
        else:
            kind = "other logic"
        for sums in (by_unit[unit], by_kind[kind]):
            sums[0] += 1
            sums[1] += internal
            sums[2] += switching
            sums[3] += leakage
            sums[4] += extra
            sums[5] += total + extra
    grand = sum(sums[5] for sums in by_unit.values()) * 1000.0
    say(f"power units: instances plus added macro power {grand:.3f} mW, report power_mw {figures['power_mw']:.3f} mW")
    if abs(grand - figures["power_mw"]) > args.tolerance_pct / 100.0 * figures["power_mw"]:
        raise CheckError(f"the units sum to {grand:.3f} mW, not the report's {figures['power_mw']:.3f} mW")

    def rows_of(sums):
        ordered = sorted(sums.items(), key=lambda item: -item[1][5])
        return [[name, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.4f}",
                 f"{extra * 1e3:.3f}", f"{total * 1e3:.3f}", f"{100.0 * total * 1e3 / grand:.1f}"]
                for name, (count, internal, switching, leakage, extra, total) in ordered]

    header = ["", "cells", "internal mW", "switching mW", "leakage mW", "added mW", "total mW", "share %"]
    say()
    table(rows_of(by_unit), ["unit"] + header[1:])
    say()
    table(rows_of(by_kind), ["kind"] + header[1:])

    # Memory enable duty in the window
    # The netlist runs with no delay, so an enable changes only at clock
    # edges, and its static probability is the fraction of edges at which
    # it is high.
    activity = read_activity(run / "activity" / "activity.tcl")
    clock = activity.get("core_clk")
    if clock is None:
        raise CheckError("the activity has no core_clk")
    memories = sorted(name for name, (cell, *_) in rows.items() if cell.startswith("fakeram"))
    if not memories:
        raise CheckError("no memory in the power rows")
    duty_rows = []
    for name in memories:
        found = [activity.get(f"{name}.{pin}") for pin in ("ce_in", "we_in", "clk")]
        if None in found:
            raise CheckError(f"the activity has no ce_in, we_in or clk of {name}")
        (_, enable), (_, write), (clock_rate, _) = found
        cell, internal, switching, leakage, total = rows[name]
        duty_rows.append([name, cell, f"{enable:.4f}", f"{write:.4f}", f"{clock_rate / clock[0]:.3f}",
                          f"{total * 1e3:.3f}", f"{added.get(name, 0.0):.3f}"])
    say()
    say(f"core_clk {clock[0] / 2e9:.4f} GHz in the window, static probability {clock[1]:.4f}")
    table(duty_rows, ["memory", "macro", "ce duty", "we duty", "clock rate", "view mW", "added mW"])
    # Leakage of the level's own cells from the slow views
    if args.liberty:
        leakage = read_leakage(args.liberty)
        by_vt = defaultdict(lambda: [0, 0.0])
        no_view = 0
        for name, (cell, *_) in rows.items():
            if name in added and not cell.startswith("fakeram"):
                continue
            vt = vt_class(cell)
            if cell not in leakage:
                if name.startswith(("FILLER_", "TAP_", "PHY_EDGE_")):
                    no_view += 1
                    continue
                raise CheckError(f"{name} is of {cell}, which the Liberty files do not hold")
            if vt is None:
                raise CheckError(f"{name} is of {cell}, whose threshold class is not known")
            by_vt[vt][0] += 1
            by_vt[vt][1] += leakage[cell]
        total = sum(watts for _, watts in by_vt.values())
        say()
        say(f"leakage from {len(args.liberty)} Liberty files; {no_view} fill, decap and tap cells have no view")
        table([[vt, count, f"{watts * 1e3:.4f}", f"{100.0 * watts / total:.1f}"]
               for vt, (count, watts) in sorted(by_vt.items(), key=lambda item: -item[1][1])]
              + [["total", sum(count for count, _ in by_vt.values()), f"{total * 1e3:.4f}", "100.0"]],
              ["threshold class", "cells", "leakage mW", "share %"])
    say("power units: pass")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power units: FAIL: {error}", flush=True)
        sys.exit(1)
