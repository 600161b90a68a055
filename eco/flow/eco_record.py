import argparse
import sys

import odb

OPS = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}


def decode(wire):
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        op = OPS.get(decoder.next())
        if op == "END_DECODE":
            return steps
        if op in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            steps.append((op, decoder.getLayer().getName()))
        elif op == "POINT":
            steps.append((op, tuple(decoder.getPoint())))
        elif op == "POINT_EXT":
            steps.append((op, tuple(decoder.getPoint_ext())))
        elif op == "TECH_VIA":
            steps.append((op, decoder.getTechVia().getName()))
        elif op == "VIA":
            steps.append((op, decoder.getVia().getName()))
        else:
            steps.append((op,))


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    released = read(args.released)
    eco = read(args.eco)

    # cells, fill aside
    before = {inst.getName(): inst for inst in released.getInsts() if not inst.getName().startswith("FILLER")}
    after = {inst.getName(): inst for inst in eco.getInsts() if not inst.getName().startswith("FILLER")}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after)
                     if before[name].getMaster().getName() != after[name].getMaster().getName())
    moved = sorted(name for name in set(before) & set(after)
                   if before[name].getLocation() != after[name].getLocation()
                   or before[name].getOrient() != after[name].getOrient())

    # signal nets
    kinds = {"unchanged": [], "extended": [], "rerouted": [], "new": [], "removed": []}
    released_length = 0
    kept_length = 0
    new_length = 0
    old_nets = {net.getName(): net for net in released.getNets() if not net.isSpecial()}
    for net in eco.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        length = wire.getLength() if wire is not None else 0
        if name not in old_nets:
            kinds["new"].append(name)
            new_length += length
            continue
        old = old_nets.pop(name)
        old_wire = old.getWire()
        old_length = old_wire.getLength() if old_wire is not None else 0
        released_length += old_length
        old_steps = decode(old_wire)
        steps = decode(wire)
        if steps == old_steps:
            kinds["unchanged"].append(name)
            kept_length += old_length
        elif steps[:len(old_steps)] == old_steps:
            kinds["extended"].append(name)
            kept_length += old_length
            new_length += length - old_length
        else:
            kinds["rerouted"].append(name)
            new_length += length
    for name, old in old_nets.items():
        kinds["removed"].append(name)
        released_length += old.getWire().getLength() if old.getWire() is not None else 0

    lines = [
        f"cells added {len(added)}: " + " ".join(f"{name} ({after[name].getMaster().getName()})" for name in added),
        f"cells removed {len(removed)}: " + " ".join(removed),
        f"cells resized {len(resized)}: " + " ".join(resized),
        f"cells moved {len(moved)}: " + " ".join(moved),
        f"nets unchanged {len(kinds['unchanged'])}",
        f"nets extended by a branch {len(kinds['extended'])}: " + " ".join(kinds["extended"]),
        f"nets routed again {len(kinds['rerouted'])}: " + " ".join(kinds["rerouted"]),
        f"nets new {len(kinds['new'])}: " + " ".join(kinds["new"]),
        f"nets removed {len(kinds['removed'])}: " + " ".join(kinds["removed"]),
        f"signal wire released {released_length / 1000:.1f} um, kept {kept_length / 1000:.1f} um "
        f"({100.0 * kept_length / released_length:.4f}%), new {new_length / 1000:.1f} um",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("ECO RECORD " + (line if len(line) < 300 else line[:300] + " ..."))


if __name__ == "__main__":
    sys.exit(main())
