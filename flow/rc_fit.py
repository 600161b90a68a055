import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(PROJECT, "build/flow/platform/sky130hd")
RESULTS = os.path.join(PROJECT, "build/flow/results/sky130hd/congaree_trg/base")
RULES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre")
FITTED_LAYERS = ("met1", "met2", "met3", "met4")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--global-routed", default=os.path.join(RESULTS, "5_1_grt_repaired.odb"))
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints/func.sdc"))
    parser.add_argument("--liberty", nargs="+", default=[
        os.path.join(PLATFORM, "lib/sky130_fd_sc_hd__ss_100C_1v60.lib"),
        *sorted(glob.glob(os.path.join(PLATFORM, "sram/*.lib")))])
    parser.add_argument("--rules", default=RULES)
    parser.add_argument("--kit-rc", default=os.path.join(PLATFORM, "setRC.tcl"))
    parser.add_argument("--table", help="table to compare instead of the fitted one")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--out", default=os.path.join(PROJECT, "build/rc_fit"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    return parser.parse_args()


def openroad(step, database, options, environment):
    log = os.path.join(options.out, f"{step}.log")
    env = dict(os.environ)
    env.update(environment)
    env.update({
        "RC_FIT_STEP": step,
        "RC_FIT_OUT": options.out,
        "RC_FIT_ODB": database,
        "RC_FIT_SDC": options.sdc,
        "RC_FIT_LIBERTY": " ".join(options.liberty),
    })
    command = ["openroad", "-exit", "-no_splash", "-threads", str(options.threads),
               os.path.join(PROJECT, "flow/rc_fit.tcl")]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{step} timed out after {options.timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{step} exited with {result.returncode}, see {log}")
    errors = [line.strip() for line in open(log) if re.match(r"\[ERROR|Error:|rc_fit:", line)]
    if errors:
        raise CheckError(f"{step}: {errors[0]}, see {log}")
    print(f"{step}: {time.time() - started:.0f} s, log {log}")


def kit_table(path):
    """Layer R (kohm/um) and C (pF/um), and via R (kohm), from set_layer_rc lines."""
    layers = {}
    vias = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line or line.startswith("set_wire_rc"):
            continue
        words = line.split()
        if words[0] != "set_layer_rc" or len(words) % 2 == 0:
            raise CheckError(f"{path}:{number}: unparsed line")
        settings = dict(zip(words[1::2], words[2::2]))
        try:
            if "-via" in settings and set(settings) == {"-via", "-resistance"}:
                vias[settings["-via"]] = float(settings["-resistance"])
            elif set(settings) == {"-layer", "-resistance", "-capacitance"}:
                layers[settings["-layer"]] = (float(settings["-resistance"]),
                                              float(settings["-capacitance"]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line")
    return layers, vias


def read_table(path, first):
    """Rows of a comma-separated net table: name, type, then figures."""
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header[:len(first)] != first:
            raise CheckError(f"{path}: unexpected header")
        rows = {}
        for number, line in enumerate(stream, 2):
            # a net name may hold a comma, the figures never do
            fields = line.rstrip("\n").rsplit(",", len(header) - 1)
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: unparsed line")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line")
            rows[fields[0]] = (fields[1], dict(zip(header[2:], figures)))
    if not rows:
        raise CheckError(f"{path}: no net")
    return rows


def read_nets(extracted_path, lengths_path):
    """Extracted wire R and C of each routed net with its global-routed lengths and vias."""
    extracted = read_table(extracted_path, ["net", "type", "resistance", "capacitance"])
    lengths = read_table(lengths_path, ["net", "type"])
    missing = [name for name in extracted if name not in lengths]
    if missing:
        raise CheckError(f"{len(missing)} extracted nets have no global route, first {missing[0]}")
    nets = []
    for name, (net_type, figures) in extracted.items():
        nets.append({"name": name, "type": net_type, "resistance": figures["resistance"],
                     "capacitance": figures["capacitance"], "amounts": lengths[name][1]})
    return nets


def solve(rows, targets):
    """Least squares without intercept, through the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12 * max(1.0, max(abs(v) for v in matrix[column])):
            raise CheckError("singular fit: a layer carries no independent length")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for j in range(column, size):
                matrix[row][j] -= factor * matrix[column][j]
            vector[row] -= factor * vector[column]
    solution = [0.0] * size
    for row in reversed(range(size)):
        rest = sum(matrix[row][j] * solution[j] for j in range(row + 1, size))
        solution[row] = (vector[row] - rest) / matrix[row][row]
    predicted = [sum(a * b for a, b in zip(row, solution)) for row in rows]
    mean = sum(targets) / len(targets)
    total = sum((target - mean) ** 2 for target in targets)
    residual = sum((target - value) ** 2 for target, value in zip(targets, predicted))
    return solution, 1.0 - residual / total if total else 0.0


def fit(nets, kit_layers, kit_vias, routing_layers, cut_layers):
    """Per-layer R (ohm/um) and C (pF/um) of met1 to met4 against extracted wire R and C."""
    for layer in FITTED_LAYERS:
        if layer not in routing_layers:
            raise CheckError(f"the kit table has no {layer} row")
        if not any(net["amounts"][layer] > 0 for net in nets):
            raise CheckError(f"no global-routed {layer} to fit")

    # li1, met5 and the vias keep the kit's values and are taken off first
    def known(net):
        resistance = 0.0
        capacitance = 0.0
        for layer in routing_layers + cut_layers:
            amount = net["amounts"][layer]
            if layer in FITTED_LAYERS or amount == 0:
                continue
            if layer in kit_vias:
                resistance += amount * kit_vias[layer] * 1e3
            else:
                resistance += amount * kit_layers[layer][0] * 1e3
                capacitance += amount * kit_layers[layer][1]
        return resistance, capacitance

    def lengths(net):
        return [net["amounts"][layer] for layer in FITTED_LAYERS]

    resistive = [net for net in nets if net["resistance"] > 0]
    resistance, resistance_r2 = solve([lengths(net) for net in resistive],
                                      [net["resistance"] - known(net)[0] for net in resistive])
    capacitance, capacitance_r2 = solve([lengths(net) for net in nets],
                                        [net["capacitance"] * 1e12 - known(net)[1] for net in nets])
    layers = dict(zip(FITTED_LAYERS, zip(resistance, capacitance)))
    for layer, (ohms, picofarads) in layers.items():
        if ohms <= 0 or picofarads <= 0:
            raise CheckError(f"fit gives {layer} {ohms:.4g} ohm/um, {picofarads:.4g} pF/um")

    # one value for each net type over the signal layers, for set_wire_rc
    wires = {}
    for net_type in ("signal", "clock"):
        chosen = [net for net in nets if net["type"] == net_type]
        if not chosen:
            raise CheckError(f"no routed {net_type} net")
        totals = [[sum(lengths(net))] for net in chosen]
        picked = [index for index, net in enumerate(chosen) if net["resistance"] > 0]
        (wire_r,), _ = solve([totals[index] for index in picked],
                             [chosen[index]["resistance"] - known(chosen[index])[0] for index in picked])
        (wire_c,), _ = solve(totals, [net["capacitance"] * 1e12 - known(net)[1] for net in chosen])
        wires[net_type] = (wire_r, wire_c)
    return layers, wires, resistance_r2, capacitance_r2


def write_table(path, options, kit_layers, kit_vias, layers, wires):
    lines = [f"# generated by flow/rc_fit.py: OpenRCX extraction of {os.path.basename(options.routed)}"
             f" ({os.path.basename(options.rules)}) against the global routes of {os.path.basename(options.global_routed)}",
             "# resistance kohm/um, capacitance pF/um; li1, met5 and vias are the kit's"]
    for layer, (resistance, capacitance) in kit_layers.items():
        if layer in layers:
            ohms, picofarads = layers[layer]
            resistance = ohms / 1e3
            capacitance = picofarads
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    missing = [layer for layer in layers if layer not in kit_layers]
    if missing:
        raise CheckError(f"{options.kit_rc} has no row for {' '.join(missing)}")
    lines.append("")
    for via, resistance in kit_vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6e}")
    lines.append("")
    for net_type, (ohms, picofarads) in wires.items():
        lines.append(f"set_wire_rc -{net_type} -resistance {ohms / 1e3:.5e} -capacitance {picofarads:.5e}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def read_checks(path):
    """Every path of one or more JSON timing reports, and the tool's warnings between them."""
    decoder = json.JSONDecoder()
    text = open(path).read()
    checks = []
    warnings = set()
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        if text.startswith("[WARNING ", position):
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            warnings.add(text[position:end])
            position = end
            continue
        try:
            document, position = decoder.raw_decode(text, position)
            checks.extend(document["checks"])
        except (ValueError, KeyError, TypeError):
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed report")
    for warning in sorted(warnings):
        print(f"{os.path.basename(path)}: {warning}")
    return checks


def path_delay(check):
    """Data path delay (ns): arrival at the endpoint less the arrival at the launching pin."""
    data = check["source_path"]
    clock = check.get("source_clock_path") or []
    launch = data[0]
    if clock and data[0].get("instance") and clock[-1].get("instance") == data[0]["instance"]:
        launch = clock[-1]
    return (check["data_arrival_time"] - launch["arrival"]) * 1e9


def main():
    options = arguments()
    for name in ("routed", "global_routed", "sdc", "rules", "kit_rc"):
        setattr(options, name, os.path.abspath(getattr(options, name)))
    options.liberty = [os.path.abspath(path) for path in options.liberty]
    os.makedirs(options.out, exist_ok=True)
    for path in [options.routed, options.global_routed, options.sdc, options.rules, options.kit_rc,
                 *options.liberty]:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    if options.table and not os.path.isfile(options.table):
        raise CheckError(f"missing {options.table}")
    kit_layers, kit_vias = kit_table(options.kit_rc)

    # extraction, per-net RC and the worst paths of the routed database
    for name in ("nets.csv", "lengths.csv", "routed_paths.json", "estimated_paths.json", "routed.spef"):
        if os.path.exists(os.path.join(options.out, name)):
            os.remove(os.path.join(options.out, name))
    openroad("extract", options.routed, options, {"RC_FIT_RULES": options.rules,
                                                  "RC_FIT_PATHS": str(options.paths)})

    # the fit takes the lengths that the estimate will see, those of the global routes
    openroad("lengths", options.global_routed, options, {})
    nets = read_nets(os.path.join(options.out, "nets.csv"), os.path.join(options.out, "lengths.csv"))
    columns = list(nets[0]["amounts"])
    routing_layers = [name for name in columns if name in kit_layers]
    cut_layers = [name for name in columns if name in kit_vias]
    for name in columns:
        if name in routing_layers or name in cut_layers:
            continue
        if any(net["amounts"][name] for net in nets):
            raise CheckError(f"global routes use {name}, which the kit table lacks")

    layers, wires, resistance_r2, capacitance_r2 = fit(nets, kit_layers, kit_vias, routing_layers, cut_layers)
    print(f"fit over {len(nets)} nets: R^2 {resistance_r2:.4f} (resistance), {capacitance_r2:.4f} (capacitance)")
    print(f"{'layer':8}{'ohm/um':>10}{'pF/um':>14}{'kit ohm/um':>12}{'kit pF/um':>14}{'length um':>12}")
    for layer, (ohms, picofarads) in layers.items():
        length = sum(net["amounts"][layer] for net in nets)
        kit_r, kit_c = kit_layers[layer]
        print(f"{layer:8}{ohms:10.4f}{picofarads:14.4e}{kit_r * 1e3:12.4f}{kit_c:14.4e}{length:12.0f}")
    fitted = os.path.join(options.out, "rc_table.tcl")
    print()
    print(write_table(fitted, options, kit_layers, kit_vias, layers, wires))
    print()

    routed = read_checks(os.path.join(options.out, "routed_paths.json"))
    routed.sort(key=lambda check: check["slack"])
    if len(routed) < options.paths:
        raise CheckError(f"the routed database has {len(routed)} setup paths, {options.paths} asked")
    routed = routed[:options.paths]
    pairs = os.path.join(options.out, "pairs.txt")
    with open(pairs, "w") as stream:
        for check in routed:
            stream.write(f"{check['startpoint']}\t{check['endpoint']}\n")

    # the same paths on the global-routed database with the table under test
    table = os.path.abspath(options.table) if options.table else fitted
    openroad("estimate", options.global_routed, options, {
        "RC_FIT_TABLE": table, "RC_FIT_FITTED": fitted, "RC_FIT_PATHS": pairs})
    estimated = {}
    for check in read_checks(os.path.join(options.out, "estimated_paths.json")):
        estimated.setdefault((check["startpoint"], check["endpoint"]), check)

    print(f"table {table}")
    print("data path delay: arrival at the endpoint less the arrival at the launching clock pin (the port for inputs)")
    print(f"{'slack':>8} {'extracted':>9} {'estimated':>9} {'error':>7}  startpoint -> endpoint")
    errors = []
    unmatched = []
    for check in routed:
        key = (check["startpoint"], check["endpoint"])
        if key not in estimated:
            unmatched.append(key)
            print(f"{check['slack'] * 1e9:8.3f} {'':>9} {'':>9} {'':>7}  {key[0]} -> {key[1]}: not found at global route")
            continue
        extracted_delay = path_delay(check)
        estimated_delay = path_delay(estimated[key])
        if extracted_delay <= 0:
            raise CheckError(f"{key[0]} -> {key[1]}: extracted data path delay {extracted_delay:.3f} ns")
        error = (estimated_delay - extracted_delay) / extracted_delay
        errors.append(error)
        print(f"{check['slack'] * 1e9:8.3f} {extracted_delay:9.3f} {estimated_delay:9.3f} {error * 100:+6.2f}%  "
              f"{key[0]} -> {key[1]}")

    if unmatched:
        raise CheckError(f"{len(unmatched)} of {len(routed)} paths have no match on the global-routed database")
    within = sum(1 for error in errors if abs(error) <= options.tolerance)
    worst = max(errors, key=abs)
    mean = sum(abs(error) for error in errors) / len(errors)
    print(f"paths {len(errors)}, within {options.tolerance * 100:.0f}%: {within}, "
          f"worst error {worst * 100:+.2f}%, mean absolute error {mean * 100:.2f}%")
    passed = within == len(errors)
    print(f"RC correlation: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"rc_fit: {error}")
        print("RC correlation: FAIL")
        sys.exit(1)
