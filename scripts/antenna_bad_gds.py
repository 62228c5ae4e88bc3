#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_bad_gds.py    Four gates with known antenna ratios
# ----------------------------------------------------------------------------
"""Usage: antenna_bad_gds.py OUT.gds

Writes a small layout on the kit's layers for the strict antenna deck:

  A  Metal1 and Metal2 wire, no diode                 300.8, fails
  B  long Metal1 wire with a diode on Metal1          0, protected
  C  long Metal1 wire, diode joined only by Metal2    250.8, fails
  D  Metal1 wire, no diode                            210.0, stands

Every gate is 0.2 x 1.0 um. The kit's deck counts the diode of C, so only
the strict copy refuses C. A and C lie above 220, D between 200 and 220.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

GATE_PITCH = 20.0


def transistor(layer, x, y, metal1_length):
    """Gate at (x + 0.4, y), contacted above the active, with a Metal1 wire
    to the right; returns the wire's far end."""
    layer(ACTIV).insert(db.DBox(x, y, x + 1.0, y + 1.0))
    layer(GATPOLY).insert(db.DBox(x + 0.4, y - 0.3, x + 0.6, y + 1.3))
    layer(GATPOLY).insert(db.DBox(x + 0.3, y + 1.3, x + 0.7, y + 1.7))
    layer(CONT).insert(db.DBox(x + 0.42, y + 1.42, x + 0.58, y + 1.58))
    layer(METAL1).insert(db.DBox(x + 0.3, y + 1.3, x + 0.7, y + 1.7))
    end = x + 0.7 + metal1_length
    layer(METAL1).insert(db.DBox(x + 0.7, y + 1.4, end, y + 1.6))
    return end


def diode(layer, x, y):
    layer(ACTIV).insert(db.DBox(x, y, x + 0.6, y + 0.6))
    layer(CONT).insert(db.DBox(x + 0.22, y + 0.22, x + 0.38, y + 0.38))


def via1(layer, x, y):
    layer(VIA1).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def layer(pair):
        return top.shapes(layout.layer(*pair))

    # A: Metal1 and Metal2, no diode
    y = 0.0
    end = transistor(layer, 0.0, y, 100.0)
    via1(layer, end - 0.1, y + 1.5)
    layer(METAL2).insert(db.DBox(end - 0.2, y + 1.4, end + 199.8, y + 1.6))

    # B: diode on the gate's own Metal1
    y += GATE_PITCH
    transistor(layer, 0.0, y, 300.0)
    diode(layer, 10.0, y + 2.0)
    layer(METAL1).insert(db.DBox(10.0, y + 1.4, 10.6, y + 2.6))

    # C: diode on a Metal1 island, joined by a Metal2 strap
    y += GATE_PITCH
    transistor(layer, 0.0, y, 250.0)
    diode(layer, 10.0, y + 3.0)
    layer(METAL1).insert(db.DBox(9.9, y + 2.9, 10.7, y + 3.7))
    via1(layer, 10.3, y + 1.5)
    via1(layer, 10.3, y + 3.3)
    layer(METAL2).insert(db.DBox(10.1, y + 1.35, 10.5, y + 3.45))

    # D: Metal1 alone, between the kit's limit and the accepted ratio
    y += GATE_PITCH
    transistor(layer, 0.0, y, 209.2)

    layout.write(sys.argv[1])
    print(f"antenna_bad_gds: {sys.argv[1]}, top cell {top.name}, 4 gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
