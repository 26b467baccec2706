import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
args = parser.parse_args()

# layers of the kit's layer map
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


def gate_with_plate(x):
    """A 0.4 x 2 um gate whose poly runs out to a contact under a 20 x 20 um Metal1 plate."""
    box(ACTIV, x, 0, x + 2, 2)
    box(GATPOLY, x + 0.8, -0.5, x + 1.2, 4)
    box(GATPOLY, x + 0.6, 3, x + 1.4, 4)
    box(CONT, x + 0.92, 3.42, x + 1.08, 3.58)
    box(METAL1, x, 3.2, x + 20, 23.2)


# a gate under a plate with no diode: both decks flag it
gate_with_plate(0)

# a gate under a plate whose diode joins it only through Metal2: the kit's
# deck takes it as protected, the strict copy judges the plate alone
gate_with_plate(40)
box(ACTIV, 62, 0, 63, 1)
box(CONT, 62.42, 0.42, 62.58, 0.58)
box(METAL1, 62.2, 0.2, 62.8, 0.8)
box(VIA1, 62.4, 0.4, 62.6, 0.6)
box(METAL2, 58, 0.1, 62.9, 0.9)
box(VIA1, 58.2, 4, 58.4, 4.2)
box(METAL2, 58, 0.1, 58.6, 4.4)

layout.write(args.gds)
print(f"wrote {args.gds}")
