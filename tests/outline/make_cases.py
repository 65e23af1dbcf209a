#!/usr/bin/env python3
"""Outline check cases"""

import sys
from pathlib import Path

import klayout.db as db

OUTLINE = [(0, 0), (0, 20), (10, 20), (10, 10), (20, 10), (20, 0)]
SHIFT = 0.01

DEF_TEXT = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA {points} ;
END DESIGN
"""

LEF_TEXT = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  FOREIGN block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN bottom_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 0 5.024 0.1 ;
    END
  END bottom_pin
  PIN notch_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15 {low:.3f} 15.024 {high:.3f} ;
    END
  END notch_pin
  PIN side_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 9.9 15 10 15.024 ;
    END
  END side_pin
  OBS
    LAYER M1 ;
      RECT 0 0 10 20 ;
      RECT 10 0 20 10 ;
    LAYER M2 ;
      POLYGON 0 0 0 20 10 20 10 10 20 10 20 0 ;
  END
END block

END LIBRARY
"""


def micro(value):
    return round(value / 0.00025)


def write_gds(path, shift):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("block")
    unit = layout.create_cell("unit")
    metal1 = layout.layer(19, 0)
    metal1_pin = layout.layer(19, 251)
    metal2 = layout.layer(20, 0)
    boundary = layout.layer(100, 0)
    die_area = layout.layer(235, 0)
    metal9_label = layout.layer(90, 2)

    # Draw a unit cell with a label
    unit.shapes(metal1).insert(db.Box(0, micro(0.1), micro(1), micro(0.9)))
    unit.shapes(metal1_pin).insert(db.Text("A", db.Trans(micro(0.5), micro(0.5))))

    # Draw top shapes that touch the outline from inside
    outline = db.Polygon([db.Point(micro(x), micro(y)) for x, y in OUTLINE])
    top.shapes(die_area).insert(outline)
    top.shapes(metal2).insert(outline)
    top.shapes(metal2).insert(db.Box(0, 0, micro(20), micro(0.018)))
    top.shapes(boundary).insert(db.Box(0, 0, micro(20), micro(10)))
    top.shapes(metal9_label).insert(db.Text("VDD", db.Trans(micro(10), micro(15))))

    # Place units at the corners and edges, one of them moved by shift
    for x, y in [(0, 0), (9 + shift, 19), (19, 9), (9, 9)]:
        top.insert(db.CellInstArray(unit.cell_index(), db.Trans(micro(x), micro(y))))
    top.insert(db.CellInstArray(unit.cell_index(), db.Trans(micro(2), micro(2)),
                                db.Vector(micro(2), 0), db.Vector(0, micro(2)), 3, 3))
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    points = " ".join(f"( {x * 1000} {y * 1000} )" for x, y in OUTLINE)
    (folder / "block.def").write_text(DEF_TEXT.format(points=points))
    (folder / "good.lef").write_text(LEF_TEXT.format(low=9.9, high=10))
    (folder / "bad.lef").write_text(LEF_TEXT.format(low=9.9 + SHIFT, high=10 + SHIFT))
    write_gds(folder / "good.gds", 0)
    write_gds(folder / "bad.gds", SHIFT)
    print(f"make_cases: wrote an L block in {folder}, good and with one shape {SHIFT} um outside (bad)")


if __name__ == "__main__":
    main()
