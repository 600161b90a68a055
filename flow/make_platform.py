#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STOCK = FLOW_HOME / "platforms" / "sky130hd"
KIT_CELLS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
KIT_SRAM = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros"

PREFIX = "sky130_fd_sc_hd__"
CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# stock files that are not sky130_fd_sc_hd
DROPPED = {"lib/sky130_dummy_io.lib", "lef/sky130io_fill.lef"}

ANTENNA_GATE_AREA = "0.06"

# metal fill layers of the kit
FILL_LAYERS = [("met1", 36), ("met2", 41), ("met3", 34), ("met4", 51), ("met5", 59)]


# files are rewritten only when their content changes, so that make's dates follow content
def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return True


def copy_if_changed(source, target):
    target = Path(target)
    if target.exists() and target.stat().st_size == source.stat().st_size:
        if target.read_bytes() == source.read_bytes():
            return False
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return True


# each cell's input pins and output functions
def liberty_cells(path):
    text = path.read_text()
    cells = {}
    for chunk in re.split(r'\n\s*cell \("', text)[1:]:
        name = chunk[: chunk.index('"')]
        inputs = []
        outputs = {}
        for pin, body in re.findall(r'pin \("(\w+)"\) \{(.*?)\n\s{8}\}', chunk, re.S):
            if 'direction : "input"' in body:
                inputs.append(pin)
            elif 'direction : "output"' in body:
                function = re.search(r'function : "([^"]*)"', body)
                outputs[pin] = function.group(1) if function else None
        cells[name] = (inputs, outputs)
    return cells


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


# plain and three-state buffers and inverters, judged by their function
def is_buffer_or_inverter(inputs, outputs):
    if len(outputs) != 1:
        return False
    function = next(iter(outputs.values()))
    if function is None:
        return False
    data = [pin for pin in inputs if pin not in ("TE", "TE_B")]
    if len(data) != 1:
        return False
    return function.replace(" ", "") in (f"({data[0]})", f"(!{data[0]})", data[0], f"!{data[0]}")


def three_state(name):
    return re.match(PREFIX + r"(ebufn|einvn|einvp)_\d+$", name) is not None


def classify(cells):
    banned = {}
    for name, (inputs, outputs) in sorted(cells.items()):
        short = name[len(PREFIX):]
        if short.startswith("lpflow_"):
            banned[name] = "lpflow: power-domain cell"
        elif short.startswith("probe"):
            banned[name] = "probe: metal on every layer"
        elif (is_buffer_or_inverter(inputs, outputs) or three_state(name)) and drive(name) is not None and drive(name) <= 1:
            banned[name] = "buffer or inverter of drive 1 or less"
        elif re.match(r"s?edfxtp_\d+$", short) or re.match(r"s?edfxbp_\d+$", short):
            banned[name] = "enable flip-flop: its scan twin needs about 1 ns of setup at ss, against 0.4 ns for a plain flip-flop behind a mux"
    allowed = [name for name in sorted(cells) if name not in banned]
    clock_tree = [
        name
        for name in allowed
        if re.match(PREFIX + r"(clkbuf|clkinv)_\d+$", name)
    ]
    return allowed, banned, clock_tree


def list_file(generator_line, names, notes=None):
    lines = [generator_line]
    for name in names:
        lines.append(f"{name}  # {notes[name]}" if notes else name)
    return "\n".join(lines) + "\n"


# the kit's SRAM LEFs carry no antenna values, so nets into them could break the antenna rule
# unseen; each input pin gets a gate area, and the flow repairs against it
def sram_lef(text):
    out = []
    pin = None
    for line in text.splitlines():
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION INPUT ;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
    text = "\n".join(out) + "\n"
    # antenna statements need LEF 5.5 or later
    return re.sub(r"^VERSION 5\.4 ;", "VERSION 5.5 ;", text, flags=re.M)


# the 0.04 ns limit on addr0, addr1 and wmask0 is one that no cell meets; the SDC sets its own
def sram_liberty(text):
    return re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)


def platform_config(stock_text, dont_use, clock_tree):
    text = stock_text

    # the stock list is replaced by the generated one, which contains it
    text = re.sub(
        r"export DONT_USE_CELLS \+= \\\n(?:.*\\\n)*.*\n",
        "export DONT_USE_CELLS += " + " ".join(dont_use) + "\n",
        text,
    )
    if "export DONT_USE_CELLS += " + dont_use[0] not in text:
        sys.exit("make_platform: stock DONT_USE_CELLS block not found")

    # met5 carries the power grid only
    text, count = re.subn(r"export MAX_ROUTING_LAYER \?= met5", "export MAX_ROUTING_LAYER = met4", text)
    if count != 1:
        sys.exit("make_platform: stock MAX_ROUTING_LAYER not found")

    corner_libs = "\n".join(
        [
            "",
            "# corners for repair and timing",
            f"export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/{PREFIX}{CORNERS['slow']}.lib $(ADDITIONAL_SLOW_LIBS)",
            f"export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/{PREFIX}{CORNERS['fast']}.lib $(ADDITIONAL_FAST_LIBS)",
            "",
            "# clock tree",
            "export CTS_BUF_LIST = " + " ".join(name for name in clock_tree if "clkbuf" in name),
            "",
        ]
    )
    text = text.replace(
        "export GDS_FILES",
        corner_libs.lstrip("\n") + "\nexport GDS_FILES",
        1,
    )
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="platform folder to write")
    parser.add_argument("--lists", required=True, help="folder for the committed cell lists")
    args = parser.parse_args()
    out = Path(args.out)
    lists = Path(args.lists)
    changed = []

    # stock platform files
    for source in sorted(STOCK.rglob("*")):
        relative = source.relative_to(STOCK).as_posix()
        if source.is_dir() or relative in DROPPED or relative in ("config.mk", "sky130hd.lyt"):
            continue
        # Liberty comes from the kit for every corner, as sign-off reads it
        if relative.startswith("lib/"):
            continue
        if copy_if_changed(source, out / relative):
            changed.append(relative)
    for relative in DROPPED:
        if (out / relative).exists():
            (out / relative).unlink()
            changed.append(relative + " (removed)")

    # The stock layer map has no entry for metal fill, so the GDS writer dropped every fill shape
    # of the database. Fill goes on the kit's fill layers (datatype 28 of each metal's mask layer).
    technology = (STOCK / "sky130hd.lyt").read_text()
    fill = ";".join(f"'{layer}.FILL : {number}/28'" for layer, number in FILL_LAYERS)
    technology, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\()", r"\g<1>" + fill + ";", technology, count=1, flags=re.S)
    if count != 1:
        raise SystemExit("no LEF/DEF layer map in the stock sky130hd.lyt")
    if write_if_changed(out / "sky130hd.lyt", technology):
        changed.append("sky130hd.lyt")

    # kit corners
    for corner in CORNERS.values():
        name = f"lib/{PREFIX}{corner}.lib"
        if copy_if_changed(KIT_CELLS / name, out / name):
            changed.append(name)

    # cell lists
    cells = liberty_cells(KIT_CELLS / "lib" / f"{PREFIX}{CORNERS['typical']}.lib")
    allowed, banned, clock_tree = classify(cells)
    generator = "# generated by flow/make_platform.py from the kit's sky130_fd_sc_hd Liberty; do not edit"
    for name, text in [
        ("cells_allowed.txt", list_file(generator, allowed)),
        ("cells_dont_use.txt", list_file(generator, sorted(banned), banned)),
        ("cells_clock_tree.txt", list_file(generator, clock_tree)),
    ]:
        if write_if_changed(lists / name, text):
            changed.append(str(lists / name))
        if write_if_changed(out / name, text):
            changed.append(name)

    # platform settings
    config = platform_config((STOCK / "config.mk").read_text(), sorted(banned), clock_tree)
    config = "# generated by flow/make_platform.py from the stock sky130hd platform\n" + config
    if write_if_changed(out / "config.mk", config):
        changed.append("config.mk")

    # SRAM views for the flow
    for macro in SRAMS:
        lef = sram_lef((KIT_SRAM / "lef" / f"{macro}.lef").read_text())
        if write_if_changed(out / "sram" / f"{macro}.lef", lef):
            changed.append(f"sram/{macro}.lef")
        liberty = sram_liberty((KIT_SRAM / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text())
        if write_if_changed(out / "sram" / f"{macro}_TT_1p8V_25C.lib", liberty):
            changed.append(f"sram/{macro}_TT_1p8V_25C.lib")

    print(f"platform {out}: {len(changed)} files written")
    for name in changed:
        print(f"  {name}")


if __name__ == "__main__":
    main()
