#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

shutil.rmtree(args.out, ignore_errors=True)
args.out.mkdir(parents=True)

# the other views are linked, to avoid copying half a gigabyte
for view in sorted(args.views.glob("congaree_trg*")):
    target = args.out / view.name
    if view.name == "congaree_trg_ff_n40C_1v95.lib":
        continue
    if view.name == "congaree_trg_ss_100C_1v60.spef":
        text = view.read_bytes()
        target.write_bytes(text[:len(text) // 2])
    else:
        target.symlink_to(view.resolve())
