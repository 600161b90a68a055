#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELLS = "sky130_fd_sc_hd__"
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class BudgetError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(
        PROJECT, "build/flow/results/sky130hd/congaree_trg/base/3_place.odb"))
    parser.add_argument("--liberty-ss", default=os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--liberty-tt", default=os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--liberty-sram", default=os.path.join(KIT, "sky130_sram_macros/lib"))
    parser.add_argument("--rc", default=os.path.join(PROJECT, "flow/rc_table.tcl"))
    parser.add_argument("--activity")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--slew-limit-ps", type=float, default=150)
    parser.add_argument("--vdd", type=float, default=1.8)
    parser.add_argument("--period-ns", type=float, default=12.578)
    parser.add_argument("--input-slew-ns", type=float, default=0.1)
    parser.add_argument("--steiner-factor", type=float, default=1.1)
    parser.add_argument("--trunk-stage-um", type=float, default=450)
    parser.add_argument("--leaf-cell", default="clkbuf_16")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build/clock_budget/budget.txt"))
    parser.add_argument("--dump-sinks", nargs=2, help=argparse.SUPPRESS)
    return parser.parse_args()


def dump_sinks(database, out):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def position(iterm):
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        return x / micron, y / micron

    def source(net):
        # walk up through buffers already on the clock, so that an SRAM pin buffer or a partial
        # tree ahead of clock tree synthesis does not hide a sink from its root
        while net is not None:
            if net.getBTerms():
                return net.getBTerms()[0].getName(), None
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return None, None
            cell = drivers[0].getInst()
            if "sdlclkp" in cell.getMaster().getName():
                return "gate", cell.getName()
            inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
            if not re.search(r"__(clk)?(buf|inv)_", cell.getMaster().getName()) or len(inputs) != 1:
                return None, None
            net = inputs[0].getNet()
        return None, None

    sinks = {"flip_flops": [], "gates": [], "srams": [], "macros": []}
    for cell in block.getInsts():
        master = cell.getMaster()
        if master.isBlock():
            box = cell.getBBox()
            sinks["macros"].append([box.yMin() / micron, box.yMax() / micron])
        for iterm in cell.getITerms():
            pin = iterm.getMTerm().getName()
            if master.isBlock() and pin in ("clk0", "clk1"):
                sinks["srams"].append([cell.getName(), master.getName(), pin, source(iterm.getNet())[0], *position(iterm)])
            elif pin == "CLK" and "sdlclkp" in master.getName():
                sinks["gates"].append([cell.getName(), master.getName(), source(iterm.getNet())[0], *position(iterm)])
            elif pin == "CLK" and master.isSequential():
                sinks["flip_flops"].append([cell.getName(), master.getName(), *source(iterm.getNet()), *position(iterm)])
    port = block.findBTerm("clk").getBBox()
    sinks["clock_port"] = [(port.xMin() + port.xMax()) / 2 / micron, (port.yMin() + port.yMax()) / 2 / micron]
    core = block.getCoreArea()
    sinks["core_middle"] = (core.yMin() + core.yMax()) / 2 / micron
    with open(out, "w") as stream:
        json.dump(sinks, stream)


def read_sinks(database):
    if not os.path.isfile(database):
        raise BudgetError(f"{database}: no such database")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "sinks.json")
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__),
                                 "--dump-sinks", database, out],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            raise BudgetError(f"openroad could not read {database}: {result.stderr.strip()[-400:]}")
        return json.load(open(out))


def parse_group(tokens, index):
    attributes, groups = {}, []
    index += 1
    while tokens[index] != "}":
        name, index = tokens[index], index + 1
        if tokens[index] == ":":
            end = index + 1
            while tokens[end] not in (";", "}"):
                end += 1
            attributes[name] = " ".join(token.strip('"') for token in tokens[index + 1:end])
            index = end + (tokens[end] == ";")
        elif tokens[index] == "(":
            close = tokens.index(")", index)
            values = [token.strip('"') for token in tokens[index + 1:close] if token != ","]
            index = close + 1
            if tokens[index] == "{":
                group, index = parse_group(tokens, index)
                groups.append((name, values, group))
            else:
                attributes[name] = values
                index += tokens[index] == ";"
        else:
            raise BudgetError(f"unparsed Liberty statement near {name} {tokens[index]}")
    return {"attributes": attributes, "groups": groups}, index + 1


def read_liberty(path, names):
    if not os.path.isfile(path):
        raise BudgetError(f"{path}: no such Liberty file")
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    for name in names:
        start = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not start:
            raise BudgetError(f"{path}: no cell {name}")
        depth, end = 0, start.end() - 1
        for brace in re.finditer(r"[{}]", text[end:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end += brace.end()
                break
        cells[name], _ = parse_group(TOKEN.findall(text[start.end() - 1:end]), 0)
    thresholds = [re.search(r"slew_%s_threshold_pct_rise\s*:\s*([\d.]+)" % edge, text) for edge in ("lower", "upper")]
    low, high = (float(match.group(1)) / 100 if match else None for match in thresholds)
    return cells, (math.log((1 - low) / (1 - high)) if low is not None and high is not None else None)


def subgroups(group, kind):
    return [(values, child) for name, values, child in group["groups"] if name == kind]


def capacitance(cells, path, cell, pin):
    for values, group in subgroups(cells[cell], "pin"):
        if values == [pin] and "capacitance" in group["attributes"]:
            return float(group["attributes"]["capacitance"])
    raise BudgetError(f"{path}: {cell}/{pin} has no capacitance")


def lookup(group, slew, load=None):
    axes = [[float(value) for value in group["attributes"][index][0].split(",")]
            for index in ("index_1", "index_2") if index in group["attributes"]]
    rows = [[float(value) for value in row.split(",")] for row in group["attributes"]["values"]]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])

    # extrapolate linearly past the table edges, as static timing does
    i, j, u = bracket(axes[0], slew)
    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i] + u * (row[j] - row[i])
    k, l, v = bracket(axes[1], load)
    low = rows[i][k] + v * (rows[i][l] - rows[i][k])
    high = rows[j][k] + v * (rows[j][l] - rows[j][k])
    return low + u * (high - low)


class Corner:
    def __init__(self, path, names, rc, derate):
        self.path = path
        self.cells, self.slew_factor = read_liberty(path, names)
        if self.slew_factor is None:
            raise BudgetError(f"{path}: no slew thresholds")
        self.resistance, self.capacitance = rc
        self.derate = derate

    def pin(self, cell, name):
        for values, group in subgroups(self.cells[cell], "pin"):
            if values == [name]:
                return group
        raise BudgetError(f"{self.path}: {cell} has no pin {name}")

    def pin_cap(self, cell, name):
        return capacitance(self.cells, self.path, cell, name)

    def tables(self, cell, pin, kind, related, names):
        found = []
        for _, group in subgroups(self.pin(cell, pin), kind):
            if related is None or group["attributes"].get("related_pin") == related:
                found.extend(table for name in names for _, table in subgroups(group, name))
        if not found:
            raise BudgetError(f"{self.path}: {cell}/{pin} has no {kind} {' '.join(names)} from {related}")
        return found

    def arc(self, cell, output, input, slew, load):
        return [max(lookup(table, slew, load) for table in self.tables(cell, output, "timing", input, names))
                for names in (("cell_rise", "cell_fall"), ("rise_transition", "fall_transition"))]

    def energy(self, cell, pin, related, slew, load=None):
        # the kit's output tables put the load's charge into rise_power and take it back in
        # fall_power, so the mean of the two is the cell's own energy per transition
        tables = self.tables(cell, pin, "internal_power", related, ("rise_power", "fall_power"))
        return sum(lookup(table, slew, load) for table in tables) / len(tables)


def stage(corner, cell, slew, pins, length, wire=None, branches=1, pin_names=("X", "A")):
    wire = corner.capacitance * length if wire is None else wire
    load = branches * (wire + pins)
    delay, transition = corner.arc(cell, pin_names[0], pin_names[1], slew, load)
    elmore = corner.resistance * length * (wire / 2 + pins)
    transition = math.hypot(transition, corner.slew_factor * elmore)
    return {"cell": cell, "pins": pin_names, "slew_in": slew, "load": load,
            "delay": corner.derate * (delay + elmore), "slew": transition}


def settled(step, slew):
    for _ in range(50):
        result = step(slew)
        if abs(result["slew"] - slew) < 1e-5:
            return result
        slew = result["slew"]
    raise BudgetError("stage slew does not settle")


def read_rc(path):
    for line in open(path):
        match = re.match(r"\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise BudgetError(f"{path}: no set_wire_rc -clock line")


def read_activity(path, names):
    toggles = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in names:
                toggles[name] = float(match.group(2))
    missing = sorted(set(names) - set(toggles))
    if missing:
        raise BudgetError(f"{path}: no activity for {', '.join(missing[:5])}")
    return toggles


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_spacing(points, grid=20.0):
    bins = defaultdict(list)
    for point in points:
        bins[(int(point[0] // grid), int(point[1] // grid))].append(point)
    total = 0.0
    for point in points:
        cx, cy = int(point[0] // grid), int(point[1] // grid)
        best, ring = math.inf, 0
        # a point in ring r + 1 is at least r grid steps away
        while best > ring * grid:
            for bx in range(cx - ring, cx + ring + 1):
                for by in range(cy - ring, cy + ring + 1):
                    if max(abs(bx - cx), abs(by - cy)) == ring:
                        for other in bins.get((bx, by), ()):
                            if other is not point:
                                best = min(best, distance(point, other))
            ring += 1
        total += best
    return total / len(points)


def clusters(points, count):
    ordered = sorted(points)
    centres = [ordered[(2 * i + 1) * len(ordered) // (2 * count)] for i in range(count)]
    for _ in range(8):
        members = defaultdict(list)
        for point in points:
            members[min(range(count), key=lambda i: distance(point, centres[i]))].append(point)
        centres = [(sum(p[0] for p in members[i]) / len(members[i]), sum(p[1] for p in members[i]) / len(members[i]))
                   if members[i] else centres[i] for i in range(count)]
    return centres


def spanning_length(points):
    reach = {i: distance(points[0], points[i]) for i in range(1, len(points))}
    total = 0.0
    while reach:
        nearest = min(reach, key=reach.get)
        total += reach.pop(nearest)
        for i in reach:
            reach[i] = min(reach[i], distance(points[nearest], points[i]))
    return total


def centroid(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def main():
    options = arguments()
    if options.dump_sinks:
        dump_sinks(*options.dump_sinks)
        return
    if not options.activity:
        raise BudgetError("no activity file given (--activity)")
    lines = []

    def report(label, value):
        if isinstance(value, dict):
            value = f"{value['delay']:.3f}  load {value['load']:.4f} pF  slew {value['slew']:.3f}"
        lines.append(f"{label:<58} {value}")

    # sinks
    sinks = read_sinks(options.odb)
    unrooted = [f[0] for f in sinks["flip_flops"] if f[2] not in ("clk", "reg_clk", "gate")]
    unrooted += [g[0] for g in sinks["gates"] if g[2] != "clk"] + [s[0] for s in sinks["srams"] if s[3] != "clk"]
    if unrooted:
        raise BudgetError(f"{len(unrooted)} clock pins reach neither clk, reg_clk nor a gate, first {unrooted[0]}")
    free = [f for f in sinks["flip_flops"] if f[2] == "clk"]
    gated = [f for f in sinks["flip_flops"] if f[2] == "gate"]
    register_side = [f for f in sinks["flip_flops"] if f[2] == "reg_clk"]
    if not free or not gated or not sinks["srams"]:
        raise BudgetError(f"{options.odb}: no free, gated or SRAM clock sinks found")
    gates = {g[0]: (g[3], g[4]) for g in sinks["gates"]}
    members = defaultdict(list)
    for f in gated:
        members[f[3]].append(f)

    # activity
    signal = {name: name.replace("\\", "").replace("/", ".") + ".GCLK" for name in gates}
    toggles = read_activity(options.activity, ["clk", "reg_clk", *signal.values()])
    clock_rate = toggles["clk"]
    if abs(clock_rate * options.period_ns * 1e-9 / 2 - 1) > 0.01:
        raise BudgetError(f"{options.activity}: clk toggles {clock_rate:.4g}/s, not two per {options.period_ns} ns")
    duty = {name: toggles[signal[name]] / clock_rate for name in gates}

    report("flip-flops on clk", len(free) + len(gated))
    report("flip-flops on clk, free", len(free))
    report("flip-flops on clk, gated", len(gated))
    report("flip-flops on reg_clk", len(register_side))
    report("clock gates (sdlclkp)", len(gates))
    for name in sorted(gates):
        points = [(f[4], f[5]) for f in members[name]]
        if not points:
            raise BudgetError(f"clock gate {name} drives no flip-flop")
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        middle = centroid(points)
        lines.append(f"  gate {name:<46} flip-flops {len(points):4d}  box {min(xs):6.0f} {min(ys):6.0f} {max(xs):6.0f} {max(ys):6.0f} um"
                     f"  centroid {middle[0]:6.0f} {middle[1]:6.0f} um  enable duty {duty[name]:.3g}")
    for s in sorted(sinks["srams"]):
        report(f"SRAM clock pin {s[0]}/{s[2]} (um)", f"{s[4]:.1f} {s[5]:.1f}")

    # liberty
    rc = read_rc(options.rc)
    buffers = [f"{CELLS}clkbuf_{size}" for size in (2, 4, 8, 16)]
    gate_cell, leaf_cell, root_cell = f"{CELLS}sdlclkp_4", CELLS + options.leaf_cell, f"{CELLS}clkbuf_16"
    short = lambda cell: cell[len(CELLS):]
    if leaf_cell not in buffers:
        raise BudgetError(f"leaf cell {options.leaf_cell} is not one of clkbuf_2/4/8/16")
    masters = sorted({f[1] for f in sinks["flip_flops"]})
    tt = Corner(options.liberty_tt, buffers + [gate_cell] + masters, rc, 1.0)
    ss = Corner(options.liberty_ss, buffers + [gate_cell] + masters, rc, options.late_derate)
    sram_cap, views = {}, []
    for master in sorted({s[1] for s in sinks["srams"]}):
        paths = [os.path.join(options.liberty_sram, name) for name in sorted(os.listdir(options.liberty_sram))
                 if name.startswith(master + "_TT") and name.endswith(".lib")] if os.path.isdir(options.liberty_sram) else []
        if len(paths) != 1:
            raise BudgetError(f"{options.liberty_sram}: expected one TT view of {master}, found {len(paths)}")
        views.append(paths[0])
        sram_cap[master] = capacitance(read_liberty(paths[0], [master])[0], paths[0], master, "clk0")
        report(f"SRAM clk0 capacitance, {master} (pF)", f"{sram_cap[master]:.5f}")
    clocked = free + gated
    for corner, label in ((tt, "tt"), (ss, "ss")):
        mean = sum(corner.pin_cap(f[1], "CLK") for f in clocked) / len(clocked)
        report(f"flip-flop CLK capacitance, mean on clk, {label} (pF)", f"{mean:.5f}")
        report(f"sdlclkp_4 CLK capacitance, {label} (pF)", f"{corner.pin_cap(gate_cell, 'CLK'):.5f}")
        for cell in buffers:
            report(f"{short(cell)} A capacitance, {label} (pF)", f"{corner.pin_cap(cell, 'A'):.5f}")
    report("clock wire resistance (kohm/um)", f"{rc[0]:.4e}")
    report("clock wire capacitance (pF/um)", f"{rc[1]:.4e}")

    # leaf sizing
    spacing = nearest_spacing([(f[4], f[5]) for f in clocked])
    per_sink = options.steiner_factor * spacing
    flop_cap = sum(tt.pin_cap(f[1], "CLK") for f in clocked) / len(clocked)
    report("flip-flop nearest-neighbour spacing, rectilinear (um)", f"{spacing:.2f}")
    report(f"leaf wire per sink, {options.steiner_factor} x spacing (um)", f"{per_sink:.2f}")
    report("wire slew, Elmore times ln of the Liberty 20-80% points", f"{tt.slew_factor:.3f} x, root-sum-square with the cell's")

    def leaf(corner, cell, count, slew, cap=None, pins=("X", "A")):
        pins_load = count * flop_cap if cap is None else cap
        return stage(corner, cell, slew, pins_load, math.sqrt(count) * spacing,
                     wire=corner.capacitance * count * per_sink, pin_names=pins)

    leaf_size = {}
    for cell, pins in [(cell, ("X", "A")) for cell in buffers[1:]] + [(gate_cell, ("GCLK", "CLK"))]:
        count = 0
        while count < 2000 and leaf(tt, cell, count + 1, options.input_slew_ns, pins=pins)["slew"] * 1000 <= options.slew_limit_ps:
            count += 1
        if count == 0:
            raise BudgetError(f"{cell} cannot drive one flip-flop within {options.slew_limit_ps} ps")
        leaf_size[cell] = count
        report(f"leaf size {short(cell)}, tt, {options.slew_limit_ps:.0f} ps (flip-flops)",
               f"{count}  path {math.sqrt(count) * spacing:.0f} um  wire {count * per_sink:.0f} um")

    # stage delays
    for corner, label in ((ss, f"ss x {options.late_derate}"), (tt, "tt")):
        a16 = corner.pin_cap(root_cell, "A")
        repeater = settled(lambda s: stage(corner, root_cell, s, a16, options.trunk_stage_um), options.input_slew_ns)
        report(f"clkbuf_16, {options.trunk_stage_um:.0f} um into clkbuf_16, {label} (ns)", repeater)
        for length in (200, 300, 450):
            node = settled(lambda s: stage(corner, root_cell, s, a16, length, branches=2), options.input_slew_ns)
            report(f"H-tree node, 2 x {length} um into clkbuf_16, {label} (ns)", node)
            if length == 300:
                tap_slew = node["slew"]
        fanout = 8 * corner.pin_cap(buffers[2], "A")
        gate = stage(corner, gate_cell, tap_slew, fanout, 150, pin_names=("GCLK", "CLK"))
        report(f"sdlclkp_4, 150 um into 8 clkbuf_8, {label} (ns)", gate)
        matches = {cell: stage(corner, cell, tap_slew, fanout, 150) for cell in buffers[1:]}
        for cell, result in matches.items():
            report(f"{short(cell)}, 150 um into 8 clkbuf_8, {label} (ns)", result)
        if corner is ss:
            match_cell = min(matches, key=lambda cell: abs(matches[cell]["delay"] - gate["delay"]))
            report("matching buffer for sdlclkp_4", short(match_cell))
        for cell in (buffers[2], buffers[3]):
            report(f"leaf {short(cell)}, {leaf_size[cell]} flip-flops, {label} (ns)", leaf(corner, cell, leaf_size[cell], gate["slew"]))

    # tree geometry
    xs = sorted(f[4] for f in clocked)
    west, east = xs[len(xs) // 100], xs[-1 - len(xs) // 100]
    south = max(top for bottom, top in sinks["macros"] if top < sinks["core_middle"])
    north = min(bottom for bottom, top in sinks["macros"] if bottom > sinks["core_middle"])
    width, height = east - west, north - south
    centre = ((west + east) / 2, (south + north) / 2)
    trunk = distance(sinks["clock_port"], centre)
    trunk_stages = math.ceil(trunk / options.trunk_stage_um)
    branch = [width / 4, width / 8, height / 4]
    taps = [(west + width * (2 * i + 1) / 8, south + height * (2 * j + 1) / 4) for i in range(4) for j in range(2)]
    nearest = lambda point: min(range(len(taps)), key=lambda i: distance(point, taps[i]))
    report("H-tree span, flip-flop x 1-99% by band (um)", f"{width:.0f} x {height:.0f}")
    report("H-tree centre (um)", f"{centre[0]:.0f} {centre[1]:.0f}")
    report("trunk from clk pin, rectilinear (um)", f"{trunk:.0f} in {trunk_stages} stages")
    report("H-tree branch lengths (um)", " ".join(f"{length:.0f}" for length in branch))

    def group(flops, driver=None):
        points = [(f[4], f[5]) for f in flops]
        driver = driver or centroid(points)
        count = math.ceil(len(points) / leaf_size[leaf_cell])
        centres = clusters(points, count)
        return {"count": count, "wire": spanning_length([driver] + centres), "flops": len(points), "driver": driver,
                "cap": sum(tt.pin_cap(f[1], "CLK") for f in flops), "reach": max(distance(driver, c) for c in centres)}

    branches = {name: group(members[name], gates[name]) for name in gates}
    free_groups = defaultdict(list)
    for f in free:
        free_groups[nearest((f[4], f[5]))].append(f)
    free_branches = {tap: group(flops) for tap, flops in free_groups.items()}
    tap_loads = defaultdict(list)
    for name, position in gates.items():
        tap_loads[nearest(position)].append((position, tt.pin_cap(gate_cell, "CLK")))
    for tap, item in free_branches.items():
        tap_loads[tap].append((item["driver"], tt.pin_cap(match_cell, "A")))
    for s in sinks["srams"]:
        tap_loads[nearest((s[4], s[5]))].append(((s[4], s[5]), sram_cap[s[1]]))
    tap_nets = {}
    for tap, items in sorted(tap_loads.items()):
        tap_nets[tap] = {"wire": spanning_length([taps[tap]] + [p for p, _ in items]), "pins": sum(c for _, c in items),
                         "reach": max(distance(taps[tap], p) for p, _ in items)}
        report(f"tap {tap} at {taps[tap][0]:.0f} {taps[tap][1]:.0f} um",
               f"sinks {len(items):2d}  free flip-flops {len(free_groups[tap]):3d}  "
               f"wire {tap_nets[tap]['wire']:4.0f} um  pins {tap_nets[tap]['pins']:.4f} pF")

    # insertion
    def chain(corner):
        a16, a_leaf = corner.pin_cap(root_cell, "A"), corner.pin_cap(leaf_cell, "A")
        steps, slew = [], options.input_slew_ns
        segment = trunk / trunk_stages
        for i in range(trunk_stages):
            steps.append((f"trunk {i + 1}, {segment:.0f} um", 1, stage(corner, root_cell, slew, a16, segment)))
            slew = steps[-1][2]["slew"]
        for level, length in enumerate(branch, 1):
            node = stage(corner, root_cell, slew, a16, length, branches=2)
            steps.append((f"H-tree level {level}, 2 x {length:.0f} um", 2 ** (level - 1), node))
            slew = node["slew"]

        def drive(cell, slew, pins, net, pin_names=("X", "A")):
            return stage(corner, cell, slew, pins, net["reach"], wire=corner.capacitance * net["wire"], pin_names=pin_names)

        taps_out = {tap: drive(root_cell, slew, net["pins"], net) for tap, net in tap_nets.items()}
        worst_tap = max(taps_out, key=lambda tap: taps_out[tap]["delay"])
        steps.append((f"tap {worst_tap}, {tap_nets[worst_tap]['wire']:.0f} um", 1, taps_out[worst_tap]))
        slew = taps_out[worst_tap]["slew"]
        gate_out = {name: drive(gate_cell, slew, b["count"] * a_leaf, b, ("GCLK", "CLK")) for name, b in branches.items()}
        match_out = {tap: drive(match_cell, slew, b["count"] * a_leaf, b) for tap, b in free_branches.items()}
        worst_gate = max(gate_out, key=lambda name: gate_out[name]["delay"])
        worst_match = max(match_out, key=lambda tap: match_out[tap]["delay"])
        full_leaf = leaf(corner, leaf_cell, leaf_size[leaf_cell], gate_out[worst_gate]["slew"])
        return steps, taps_out, gate_out, match_out, worst_gate, worst_match, full_leaf

    for corner, label in ((ss, f"ss x {options.late_derate}"), (tt, "tt")):
        steps, taps_out, gate_out, match_out, worst_gate, worst_match, full_leaf = chain(corner)
        common = sum(step["delay"] for _, _, step in steps)
        for name, _, step in steps:
            report(f"  {name}, {label} (ns)", step)
        gate_step, match_step = gate_out[worst_gate], match_out[worst_match]
        report(f"  gate {worst_gate}, {branches[worst_gate]['count']} leaves, {label} (ns)", gate_step)
        report(f"  {short(match_cell)} at tap {worst_match}, {free_branches[worst_match]['count']} leaves, {label} (ns)", match_step)
        report(f"  leaf {options.leaf_cell}, {leaf_size[leaf_cell]} flip-flops, {label} (ns)", full_leaf)
        report(f"insertion through the gate, {label} (ns)", f"{common + gate_step['delay'] + full_leaf['delay']:.3f}")
        report(f"insertion through the matching buffer, {label} (ns)", f"{common + match_step['delay'] + full_leaf['delay']:.3f}")
        if corner is tt:
            for level, outputs in (("taps", taps_out), ("gates", gate_out), ("free groups", match_out)):
                over = sorted(outputs, key=lambda key: -outputs[key]["slew"])
                over = [key for key in over if outputs[key]["slew"] * 1000 > options.slew_limit_ps]
                report(f"{level} over {options.slew_limit_ps:.0f} ps at their output, tt", f"{len(over)} of {len(outputs)}"
                       + (f", worst {over[0]} at {outputs[over[0]]['slew']:.3f} ns" if over else ""))

    # power at tt
    def mw(energy, rate):
        return energy * rate * 1e-9

    def net_power(step, rate):
        energy = tt.energy(step["cell"], *step["pins"], step["slew_in"], step["load"])
        return mw(0.5 * step["load"] * options.vdd ** 2, rate), mw(energy, rate)

    parts = defaultdict(lambda: [0.0, 0.0])

    def add(part, power):
        parts[part][0] += power[0]
        parts[part][1] += power[1]

    steps, taps_out, gate_out, match_out, _, _, _ = chain(tt)
    for name, count, step in steps[:-1]:
        add(name.split()[0], net_power(step, count * clock_rate))
    for tap, step in taps_out.items():
        add("tap nets to gates", net_power(step, clock_rate))
        for name, position in gates.items():
            if nearest(position) == tap:
                add("gate CLK pins", (0.0, mw(tt.energy(gate_cell, "CLK", None, step["slew"]), clock_rate)))
    sequential = 0.0

    def leaves(part, b, slew, rate, flops):
        nonlocal sequential
        count = b["count"]
        each = leaf(tt, leaf_cell, b["flops"] / count, slew, cap=b["cap"] / count)
        wire = tt.capacitance * b["flops"] * per_sink
        add(f"{part} leaf buffers", (0.0, count * net_power(each, rate)[1]))
        add(f"{part} leaf wire", (mw(0.5 * wire * options.vdd ** 2, rate), 0.0))
        add(f"{part} flip-flop CLK pins", (mw(0.5 * b["cap"] * options.vdd ** 2, rate), 0.0))
        sequential += sum(mw(tt.energy(f[1], "CLK", None, each["slew"]), rate) for f in flops)

    for tap, step in match_out.items():
        add("free matching buffers", net_power(step, clock_rate))
        leaves("free", free_branches[tap], step["slew"], clock_rate, free_groups[tap])
    for name, step in gate_out.items():
        add("gate outputs (GCLK side)", net_power(step, toggles[signal[name]]))
        leaves("gated", branches[name], step["slew"], toggles[signal[name]], members[name])
    register_branch = group(register_side)
    leaves("reg_clk", register_branch, options.input_slew_ns, toggles["reg_clk"], register_side)

    report("clock buffers, tree and taps", f"{trunk_stages} trunk  {2 ** len(branch) - 1} H-tree  {len(taps)} taps")
    report("clock buffers, gate level and leaves", f"{len(free_branches)} {short(match_cell)}  "
           f"{sum(b['count'] for b in branches.values())} gated and {sum(b['count'] for b in free_branches.values())} "
           f"free {options.leaf_cell}  {register_branch['count']} on reg_clk")
    for part, (switching, internal) in parts.items():
        report(f"power {part}, tt (mW)", f"{switching + internal:.3f}  switching {switching:.3f}  internal {internal:.3f}")
    switching = sum(p[0] for p in parts.values())
    internal = sum(p[1] for p in parts.values())
    report("clock network power, tt (mW)", f"{switching + internal:.3f}")
    report("clock switching power, tt (mW)", f"{switching:.3f}")
    report("clock cell internal power, tt (mW)", f"{internal:.3f}")
    report("flip-flop CLK pin internal power, tt (mW)", f"{sequential:.3f}")
    report("clock power with flip-flop CLK pins, tt (mW)", f"{switching + internal + sequential:.3f}")

    lines[:0] = ["inputs: " + options.odb] + [f"  {path}" for path in
                 (options.liberty_tt, options.liberty_ss, *views, options.rc, options.activity)] + [""]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (BudgetError, OSError) as error:
        sys.exit(f"clock_budget: {error}")
