#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SDC_VIEWS = [("func", corner) for corner in CORNERS] + [("shift", "tt_025C_1v80")]
FLOW = Path(__file__).resolve().parent

# Fill and tap cells have no timing view, so OpenSTA links them as black boxes. Any other
# warning or error of a reading fails the view.
BLACK_BOX = re.compile(r"^Warning 198: .* module sky130_fd_sc_hd__(fill_\d+|tapvpwrvgnd_1) not found\. Creating black box")
TOOL_MESSAGE = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR|ERROR)")

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--logs", required=True, type=Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
args.logs.mkdir(parents=True, exist_ok=True)


class View:
    def __init__(self, name, kind, corner="tt_025C_1v80"):
        self.name = name
        self.kind = kind
        self.corner = corner
        self.path = args.views / name
        self.failures = []
        self.lines = []

    def value(self, key):
        for line in self.lines:
            if line.startswith(key + " "):
                return line[len(key) + 1:]
        return None


netlist = View("congaree_trg.v", "netlist")
power_netlist = View("congaree_trg_power.v", "netlist")
lef = View("congaree_trg.lef", "lef")
gds = View("congaree_trg.gds", "gds")
models = [View(f"congaree_trg_{corner}.lib", "liberty", corner) for corner in CORNERS]
parasitics = [View(f"congaree_trg_{corner}.spef", "spef", corner) for corner in CORNERS]
constraints = [View(f"congaree_trg_{mode}_{corner}.sdc", "sdc", corner) for mode, corner in SDC_VIEWS]
views = [gds, lef, *models, netlist, power_netlist, *parasitics, *constraints]


def read(view, extra_arguments=()):
    if not view.path.is_file():
        view.failures.append("missing")
        return
    if view.kind == "gds":
        command = ["klayout", "-zz", "-b", "-r", str(FLOW / "read_gds.py"), "-rd", f"gds={view.path}", *extra_arguments]
    else:
        tool = "openroad" if view.kind == "lef" else "sta"
        command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "1", str(FLOW / "read_views.tcl")]
    environment = dict(os.environ, VIEW_KIND=view.kind, VIEW_FILE=str(view.path), VIEW_CORNER=view.corner,
                       VIEW_NETLIST=str(netlist.path), PLATFORM_DIR=str(args.platform))
    log = args.logs / f"{view.name}.log"
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if expired.stdout else ""
        view.failures.append(f"no result within {args.timeout} s")
        status = None
    except OSError as error:
        view.failures.append(f"{command[0]} did not start ({error.strerror})")
        return
    log.write_text(output)
    view.lines = output.splitlines()

    messages = [line for line in view.lines if TOOL_MESSAGE.match(line) and not BLACK_BOX.match(line)]
    verdicts = [line for line in view.lines if line.startswith("READ ")]
    if messages:
        view.failures.append(messages[0] + (f" and {len(messages) - 1} more messages" if len(messages) > 1 else ""))
    if status is not None and status != 0:
        view.failures.append(f"{command[0]} exited with {status}")
    if len(verdicts) != 1:
        view.failures.append(f"{len(verdicts)} results in {log}")
    elif verdicts[0] != "READ PASS":
        view.failures.append(verdicts[0].removeprefix("READ FAIL "))


# the abstract first, for the die that the GDS must fill
read(lef)
die = (lef.value("DIE") or "").split()
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    readings = {}
    if len(die) == 2:
        readings[gds] = pool.submit(read, gds, ["-rd", f"width={die[0]}", "-rd", f"height={die[1]}"])
    elif gds.path.is_file():
        gds.failures.append("no die size from the LEF")
    else:
        gds.failures.append("missing")
    for view in views[2:]:
        readings[view] = pool.submit(read, view)
for view, reading in readings.items():
    if reading.exception():
        view.failures.append(f"reading raised {reading.exception()!r}")


def ports(view):
    names = {line.split(" ", 1)[1] for line in view.lines if line.startswith("PORT ")}
    return names or None


# every view has the same ports, the netlists the same instances
signals = ports(netlist)
everything = ports(power_netlist)
if signals and everything:
    if not everything > signals:
        power_netlist.failures.append("ports are not those of the netlist and its supplies")
    for view in [lef, *models]:
        found = ports(view)
        if found is not None and found != everything:
            view.failures.append(f"ports differ from the netlist's: {len(everything - found)} missing, "
                                 f"{len(found - everything)} extra")
    if netlist.value("INSTANCES") != power_netlist.value("INSTANCES"):
        power_netlist.failures.append(f"{power_netlist.value('INSTANCES')} instances, "
                                      f"{netlist.value('INSTANCES')} without supplies")
else:
    for view in [lef, *models]:
        if not view.failures:
            view.failures.append("no netlist ports to compare with")

# the model's own corner
for view in models:
    if view.path.is_file():
        text = view.path.read_text(errors="replace")[:4000]
        corner = re.fullmatch(r"\w+_(n?\d+)C_(\d)v(\d+)", view.corner)
        temperature = float(corner[1].replace("n", "-"))
        voltage = float(f"{corner[2]}.{corner[3]}")
        nominal = dict(re.findall(r"nom_(temperature|voltage)\s*:\s*([-\d.]+)", text))
        if set(nominal) != {"temperature", "voltage"}:
            view.failures.append("no nominal temperature and voltage")
        elif float(nominal["temperature"]) != temperature or float(nominal["voltage"]) != voltage:
            view.failures.append(f"nominal {nominal['temperature']} C {nominal['voltage']} V")

for view in views:
    if not view.failures and "READ PASS" not in view.lines:
        view.failures.append("not read")
    if view.failures:
        print(f"VIEW FAIL {view.name} {'; '.join(view.failures)}")
    else:
        print(f"VIEW PASS {view.name}")
sys.exit(1 if any(view.failures for view in views) else 0)
