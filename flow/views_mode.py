#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
HELD_PORTS = ["test_mode", "scan_en"]

# In the functional mode test_mode and scan_en are held at 0, so the model has no arc on either
# and no output arc from them or from rst_n, and the SDC holds both by case analysis. Written with
# both free, the tt model had a setup and a hold arc on each.
FREE_SOURCES = ["rst_n", *HELD_PORTS]


class ModeError(Exception):
    pass


def liberty_pins(path):
    if not path.is_file():
        raise ModeError(f"{path.name} missing")
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
            pins[pin] = {"direction": None, "related": []}
        if pin is not None:
            direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", line)
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if direction:
                pins[pin]["direction"] = direction.group(1)
            if related:
                pins[pin]["related"] += related.group(1).split()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if not pins:
        raise ModeError(f"{path.name} has no pin groups")
    return pins


def check_model(path):
    pins = liberty_pins(path)
    for name in ["track_valid", *HELD_PORTS, "rst_n"]:
        if not any(pin == name or pin.startswith(name + "[") for pin in pins):
            raise ModeError(f"{path.name} has no pin {name}")
    failures = []
    for name, pin in pins.items():
        if name in HELD_PORTS and pin["related"]:
            failures.append(f"{path.name}: input {name} has {len(pin['related'])} timing arcs")
        if pin["direction"] == "output":
            free = sorted(set(pin["related"]) & set(FREE_SOURCES))
            if free:
                failures.append(f"{path.name}: output {name} has arcs from {' '.join(free)}")
    return failures


def check_constraints(path):
    if not path.is_file():
        raise ModeError(f"{path.name} missing")
    held = set()
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_case_analysis\s+0\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return [f"{path.name}: {port} is not held at 0" for port in HELD_PORTS if port not in held]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    options = parser.parse_args()
    failures = []
    try:
        for corner in options.corners:
            failures += check_model(options.views / f"congaree_trg_{corner}.lib")
            failures += check_constraints(options.views / f"congaree_trg_func_{corner}.sdc")
    except (ModeError, OSError, UnicodeDecodeError) as error:
        print(f"VIEWS MODE FAIL: {error}")
        return 1
    for failure in failures[:20]:
        print(f"VIEWS MODE FAIL: {failure}")
    if failures:
        print(f"VIEWS MODE FAIL: {len(failures)} findings in {options.views}")
        return 1
    print(f"VIEWS MODE PASS: functional views of {' '.join(options.corners)} hold test_mode and scan_en at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
