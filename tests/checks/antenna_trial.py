# Antenna trial layout

import sys

import pya as db

# Layers of the kit
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

out_path = globals().get("out", "")
case = globals().get("case", "")
if not out_path or case not in ("far-diode", "large-area"):
    print("trial: no output or no known case given")
    sys.exit(1)

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("trial")


def draw(layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


# Draw a 0.13 um2 gate and its poly contact
draw(ACTIV, 0.0, 0.0, 2.0, 1.0)
draw(GATPOLY, 0.935, -0.4, 1.065, 1.6)
draw(GATPOLY, 0.82, 1.6, 1.18, 2.0)
draw(CONT, 0.92, 1.72, 1.08, 1.88)

if case == "far-diode":
    # Run 60 um2 of Metal1 from the contact, a ratio of about 460 against 200
    draw(METAL1, 0.8, 1.6, 1.2, 2.0)
    draw(METAL1, 1.2, 1.65, 201.2, 1.95)

    # Join a diffusion of 0.8 um2 through Metal2 at the far end
    draw(VIA1, 200.6, 1.705, 200.79, 1.895)
    draw(METAL2, 200.5, 1.6, 200.9, 12.0)
    draw(VIA1, 200.6, 11.6, 200.79, 11.79)
    draw(METAL1, 200.5, 11.5, 200.9, 12.6)
    draw(CONT, 200.62, 12.3, 200.78, 12.46)
    draw(ACTIV, 200.3, 12.2, 201.3, 13.0)
else:
    # Run 3,000 um2 of Metal1 from the contact, a ratio of about 23,000 against 20,000 with a diode
    draw(METAL1, 0.8, 1.6, 1.2, 2.0)
    draw(METAL1, 1.2, 1.6, 301.2, 11.6)

    # Join a diffusion of 0.8 um2 on Metal1 under the wire's far end
    draw(CONT, 300.42, 10.22, 300.58, 10.38)
    draw(ACTIV, 300.0, 10.0, 301.0, 10.8)

layout.write(out_path)
print(f"trial: wrote {out_path}")
