# Macro placements and macro cells in the GDS, for the integration notes
import sys

import pya


def fail(message):
    print(f"integration-figures: FAIL, {message}")
    sys.exit(1)


try:
    with open(masters) as listing:
        names = listing.read().split()
except OSError as error:
    fail(f"no list of macro masters ({error})")
if not names:
    fail(f"{masters} lists no macro master")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"can't read {gds} ({error})")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]

# every placement of each macro cell in the top cell, arrays expanded
placements = {name: [] for name in names}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in placements:
        continue
    for trans in instance.cell_inst.each_trans():
        placed = trans.to_dtype(layout.dbu)
        code = placed.to_s().split()[0]
        placements[name].append(f"{{{code} {placed.disp.x:.3f} {placed.disp.y:.3f}}}")

lines = [f"gds {{{gds}}}", f"gds_top {top.name}"]
for name in names:
    cell = layout.cell(name)
    if cell is None:
        fail(f"{gds} has no cell {name}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indices())
    lines.append(f"{{gds_cell {name}}} {{{shapes} {cell.child_instances()}}}")
    lines.append(f"{{gds_placements {name}}} {{{' '.join(placements[name])}}}")

with open(out, "w") as figures:
    figures.write("\n".join(lines) + "\n")
print(f"integration-figures: GDS figures written to {out}")
