import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = db.Layout()
layout.dbu = 0.001
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3)}


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))


# The gate is 0.13 um by 0.5 um (0.065 um2) and its poly is contacted above the active, where a
# Metal1 pad takes Via1 up to a Metal2 wire running north from y = 1.3 um.
def gate_with_wire(name, wire_length):
    cell = layout.create_cell(name)
    box(cell, ACTIV, -0.4, 0.0, 0.4, 0.5)
    box(cell, GATPOLY, -0.065, -0.18, 0.065, 0.8)
    box(cell, GATPOLY, -0.15, 0.8, 0.15, 1.1)
    box(cell, CONT, -0.08, 0.87, 0.08, 1.03)
    box(cell, METAL1, -0.15, 0.82, 0.15, 1.6)
    box(cell, VIA1, -0.095, 1.3, 0.095, 1.49)
    box(cell, METAL2, -0.1, 1.3, 0.1, 1.3 + wire_length)
    return cell


# A contacted active of 1 um2 with its own Metal1 pad, standing for a driver's drain or a diode.
def diffusion(cell, left, bottom):
    box(cell, ACTIV, left, bottom, left + 1.0, bottom + 1.0)
    box(cell, CONT, left + 0.42, bottom + 0.42, left + 0.58, bottom + 0.58)
    box(cell, METAL1, left + 0.35, bottom + 0.35, left + 0.65, bottom + 0.65)


# UNPROTECTED
# 200 um of Metal2 on the gate gives a Metal2 ratio of about 615.
unprotected = gate_with_wire("unprotected_metal2", 200.0)

# JOINED ON METAL3
# The diffusion reaches the long wire through a Metal2 island, Via2 and Metal3 at the far end.
# The kit's deck counts it as protection for every layer, the strict deck only from Metal3 up.
joined_on_metal3 = gate_with_wire("joined_on_metal3", 200.0)
diffusion(joined_on_metal3, 1.0, 200.0)
box(joined_on_metal3, VIA1, 1.405, 200.405, 1.595, 200.595)
box(joined_on_metal3, METAL2, 1.35, 200.35, 1.65, 200.65)
box(joined_on_metal3, VIA2, 1.405, 200.405, 1.595, 200.595)
box(joined_on_metal3, VIA2, -0.095, 200.405, 0.095, 200.595)
box(joined_on_metal3, METAL3, -0.15, 200.35, 1.65, 200.65)

# SHORT WIRE
# 5 um of Metal2 gives a ratio of about 20.
short_wire = gate_with_wire("short_metal2", 5.0)

# JOINED ON METAL1
# The same long wire as above with the diffusion on the gate's Metal1 pad, so no layer counts.
joined_on_metal1 = gate_with_wire("joined_on_metal1", 200.0)
diffusion(joined_on_metal1, 0.5, 0.6)
box(joined_on_metal1, METAL1, -0.15, 0.95, 1.15, 1.25)

# TOP CELLS
# The faults sit 20 um apart, the clean cases likewise in a second top cell.
faults = layout.create_cell("antenna_faults")
clean = layout.create_cell("antenna_clean")
for top, structures in ((faults, (unprotected, joined_on_metal3)), (clean, (short_wire, joined_on_metal1))):
    for index, structure in enumerate(structures):
        top.insert(db.DCellInstArray(structure.cell_index(), db.DTrans(20.0 * index, 0.0)))

layout.write(sys.argv[1])

# EXPECTED MARKERS
# Each fault's gate, whose centre is 0.25 um above its cell's origin, is above the limit from
# Metal2 to TopMetal2, since the ratios add up through the stack.
with open(sys.argv[2], "w") as expected:
    for metal in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        for index, structure in enumerate((unprotected, joined_on_metal3)):
            expected.write(f"Ant.b_{metal} {structure.name} at {20.0 * index:.3f} 0.250 um\n")
