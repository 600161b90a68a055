# Run by klayout -zz -b -r with -rd gds=FILE -rd width=UM -rd height=UM (the die of the abstract).
import klayout.db as db

layout = db.Layout()
layout.read(gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != ["congaree_trg"]:
    failures.append(f"top cells {tops}, not congaree_trg alone")
else:
    box = layout.cell("congaree_trg").dbbox()
    die = db.DBox(0, 0, float(width), float(height))
    if box != die:
        failures.append(f"bounding box {box}, die {die}")

# a cell left empty is a layout that was never merged in
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    failures.append(f"{len(empty)} empty cells ({', '.join(sorted(empty)[:3])})")

print(f"CELLS {layout.cells()}")
print("READ FAIL " + "; ".join(failures) if failures else "READ PASS")
