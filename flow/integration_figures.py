#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from bisect import bisect_left
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PROJECT = FLOW.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LOAD_PF = 0.010

GROUPS = [
    ("hit", r"hit\d_(valid|data\[\d+\])", "clk"),
    ("track", r"track_(valid|word\[\d+\])", "clk"),
    ("register in", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])", "reg_clk"),
    ("register out", r"reg_(ack|rdata\[\d+\])", "reg_clk"),
]


class FigureError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing {path}")
    return path


def lef_pins(path):
    """{pin: (direction, layer, [rects])} from the abstract."""
    pins = {}
    name = None
    layer = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "shapes": []}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if not pins:
        raise FigureError(f"no pin in {path}")
    return pins


def die_size(path):
    for line in need(path).read_text().splitlines():
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise FigureError(f"no SIZE in {path}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_report(pins, width, height):
    lines = ["PINS by edge (centres, um)"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if len(pin["shapes"]) != 1:
            raise FigureError(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= 0.0:
            edges["west"].append((name, layer, x, y))
        elif x1 >= width:
            edges["east"].append((name, layer, x, y))
        elif y0 <= 0.0:
            edges["south"].append((name, layer, x, y))
        elif y1 >= height:
            edges["north"].append((name, layer, x, y))
        else:
            raise FigureError(f"pin {name} is not on an edge")
    for edge, found in edges.items():
        if not found:
            lines.append(f"  {edge}: none")
            continue
        along = 3 if edge in ("west", "east") else 2
        found.sort(key=lambda pin: -pin[along] if along == 3 else pin[along])
        layers = sorted({pin[1] for pin in found})
        positions = [pin[along] for pin in found]
        pitches = sorted({round(abs(b - a), 2) for a, b in zip(positions, positions[1:])})
        lines.append(f"  {edge}: {len(found)} pins on {', '.join(layers)}, "
                     f"{'y' if along == 3 else 'x'} = {positions[0]:.2f} to {positions[-1]:.2f}, "
                     f"pitches {', '.join(f'{p:.2f}' for p in pitches)}")
        lines.append(f"    first {found[0][0]}, last {found[-1][0]}")
        for name in ("clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"):
            for pin in found:
                if pin[0] == name:
                    lines.append(f"    {name} at ({pin[2]:.2f}, {pin[3]:.2f}) on {pin[1]}")
    return lines


def supply_report(pins):
    lines = ["SUPPLY pin shapes"]
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise FigureError(f"no supply pin {name} in the abstract")
        counts = {}
        for layer, *_ in pins[name]["shapes"]:
            counts[layer] = counts.get(layer, 0) + 1
        lines.append(f"  {name}: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))
    return lines


def liberty_pins(path):
    """{pin: [(related_pin, timing_type, {table: (index, values)})]} from a Liberty view."""
    text = need(path).read_text()
    pins = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise FigureError(f"unbalanced pin {match.group(1)} in {path}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            tables = {}
            for table in re.finditer(r"(\w+)\((?:scalar|\w+)\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = re.search(r'values\("([^"]+)"\)', table.group(2))
                if values is None:
                    raise FigureError(f"unparsed table {table.group(1)} of {match.group(1)} in {path}")
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")])
            if kind is None:
                raise FigureError(f"timing arc without a type on {match.group(1)} in {path}")
            arcs.append((related.group(1) if related else None, kind.group(1), tables))
        pins[match.group(1)] = arcs
    if not pins:
        raise FigureError(f"no pin in {path}")
    return pins


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        return values[0]
    i = min(bisect_left(index, load), len(index) - 1)
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arc_report(views):
    lines = [f"LIBERTY port arcs, worst over each group (ns; outputs at {LOAD_PF * 1000:.0f} fF)"]
    tree = {}
    for corner in CORNERS:
        pins = liberty_pins(views / f"congaree_trg_{corner}.lib")
        for clock in ("clk", "reg_clk"):
            arcs = pins.get(clock)
            if not arcs:
                raise FigureError(f"no clock pin {clock} in the {corner} view")
            found = {kind: tables for _, kind, tables in arcs}
            if "min_clock_tree_path" not in found or "max_clock_tree_path" not in found:
                raise FigureError(f"no clock tree path on {clock} in the {corner} view")
            tree[(clock, corner)] = (
                min(found["min_clock_tree_path"][t][1][0] for t in ("cell_rise",)),
                max(found["max_clock_tree_path"][t][1][0] for t in ("cell_rise",)))
        for group, pattern, clock in GROUPS:
            members = [name for name in pins if re.fullmatch(pattern, name)]
            if not members:
                raise FigureError(f"no pin of group {group} in the {corner} view")
            setup, hold, delays = [], [], []
            for name in members:
                for related, kind, tables in pins[name]:
                    if related != clock:
                        continue
                    if kind == "setup_rising":
                        setup += [tables[t][1][0] for t in ("rise_constraint", "fall_constraint")]
                    elif kind == "hold_rising":
                        hold += [tables[t][1][0] for t in ("rise_constraint", "fall_constraint")]
                    elif kind == "rising_edge":
                        delays += [at_load(tables[t], LOAD_PF) for t in ("cell_rise", "cell_fall")]
            if delays:
                lines.append(f"  {corner} {group}: {clock} to output {min(delays):.3f} to {max(delays):.3f}")
            elif setup and hold:
                lines.append(f"  {corner} {group}: setup to {clock} {max(setup):.3f}, hold to {clock} {max(hold):.3f}")
            else:
                raise FigureError(f"group {group} has no arc to {clock} in the {corner} view")
    return lines, tree


def clock_report(report, tree):
    lines = ["CLOCK insertion: mean rising arrival at the registers (sign-off), earliest and latest rising "
             "arrival (Liberty clock tree paths), ns"]
    figures = report["figures"]
    for clock in ("clk", "reg_clk"):
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise FigureError(f"no {key} in the sign-off report")
            low, high = tree[(clock, corner)]
            lines.append(f"  {clock} {corner}: mean {figures[key]:.3f}, {low:.3f} to {high:.3f}")
    for key in ("port_skew_ns", "clock_skew_ns"):
        if key not in figures:
            raise FigureError(f"no {key} in the sign-off report")
        lines.append(f"  {key} {figures[key]:.3f}")
    return lines


def supply_figures(report):
    lines = ["IR drop and power (sign-off report)"]
    checks = report["checks"]
    for check in ("ir", "power"):
        if check not in checks:
            raise FigureError(f"no {check} check in the sign-off report")
        lines.append(f"  {check}: {checks[check]['status']}")
        for item in checks[check]["items"]:
            lines.append(f"    {item['name']}: {item['text']}")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in report["figures"]:
            raise FigureError(f"no {key} in the sign-off report")
        lines.append(f"  {key} {report['figures'][key]:.3f}")
    return lines


def scan_report(path):
    lines = ["SCAN chains"]
    for line in need(path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if not match:
            raise FigureError(f"unparsed scan chain line '{line}'")
        lines.append(f"  chain {match.group(1)}: {match.group(3)} flip-flops on {match.group(2)}")
    if len(lines) != 9:
        raise FigureError(f"{len(lines) - 1} scan chains in {path}, not 8")
    return lines


def port_slack(corner, options):
    platform = options.platform
    liberty = [str(need(platform / "lib" / f"sky130_fd_sc_hd__{corner}.lib"))]
    liberty += sorted(str(path) for path in (platform / "sram").glob("*.lib"))
    env = dict(os.environ, SIGNOFF_MODE="func", PORT_LIBERTY=" ".join(liberty), PORT_ODB=str(need(options.odb)),
               PORT_SDC=str(need(options.sdc)), PORT_SPEF=str(need(options.views / f"congaree_trg_{corner}.spef")))
    log = options.out.with_name(options.out.stem + f"_{corner}.log")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "2",
                                 str(FLOW / "port_slack.tcl")], env=env, capture_output=True, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise FigureError(f"port slack session at {corner} timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "PORT_SLACK_DONE" not in result.stdout:
        raise FigureError(f"port slack session at {corner} failed, see {log}")
    found = []
    for line in result.stdout.splitlines():
        if line.startswith(("PORT_SLACK ", "WORST_INPUT ")):
            if "none" in line.split():
                raise FigureError(f"no path for '{line}' at {corner}")
            found.append(f"  {corner} {line}")
    if len(found) != 6:
        raise FigureError(f"{len(found)} port slack lines at {corner}, not 6")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run's name, written at the top")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--scan-chains", required=True, type=Path)
    parser.add_argument("--platform", type=Path, default=PROJECT / "build/flow/platform/sky130hd")
    parser.add_argument("--sdc", type=Path, default=PROJECT / "constraints/func.sdc")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    options.out.parent.mkdir(parents=True, exist_ok=True)
    try:
        report = json.loads(need(options.report).read_text())
        pins = lef_pins(options.views / "congaree_trg.lef")
        width, height = die_size(options.views / "congaree_trg.lef")
        lines = [f"Integration figures of run {options.run}, generated by flow/integration_figures.py",
                 f"from {options.views}, {options.odb} and {options.report} (verdict {report.get('verdict')})",
                 f"die {width:.2f} x {height:.2f} um", ""]
        lines += pin_report(pins, width, height) + [""]
        lines += supply_report(pins) + [""]
        arcs, tree = arc_report(options.views)
        lines += clock_report(report, tree) + [""]
        lines += arcs + [""]
        with ThreadPoolExecutor(max_workers=3) as pool:
            slack = list(pool.map(lambda corner: port_slack(corner, options), CORNERS))
        lines.append("PORT slack against the specification's budgets (functional constraints, SPEF views, ns)")
        for found in slack:
            lines += found
        lines.append("")
        lines += supply_figures(report) + [""]
        lines += scan_report(options.scan_chains)
    except (FigureError, KeyError, ValueError, IndexError) as error:
        print(f"INTEGRATION FIGURES FAIL: {error}")
        return 1
    options.out.write_text("\n".join(lines) + "\n")
    print(f"INTEGRATION FIGURES PASS: {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
