# Writes a small case for the GDS merge (klayout -zz -r, with -rd out=DIR): a top DEF that places a
# partition and defines the via VIA45_1_2_58_58 with a wide M4 landing, the partition's abstract,
# and the partition's GDS, whose own via cell of the same name has a narrow landing, as a routed
# partition's GDS does. Merged as a partition, the top's via must keep its own landing; merged as a
# plain library, the merge must stop on the shared name. With -rd check=GDS it reads a merged
# result instead and fails unless the top's via has its wide landing and the partition's its own.
import os
import sys

import pya


def landing(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    boxes = [shape.dbox for shape in cell.shapes(layout.layer(40, 0)).each()]
    return boxes[0].width() if len(boxes) == 1 else None


if globals().get("check"):
    merged = pya.Layout()
    merged.read(check)
    top, own = landing(merged, "VIA_VIA45_1_2_58_58"), landing(merged, "part_VIA_VIA45_1_2_58_58")
    print(f"M4 landing: top via {top:.3f} um, partition via {own:.3f} um" if top and own else f"M4 landing: top via {top}, partition via {own}")
    if top is None or own is None or abs(top - 0.152) > 1e-6 or abs(own - 0.104) > 1e-6:
        print("error: the merged vias do not keep their own layouts")
        sys.exit(1)
    sys.exit(0)

os.makedirs(out, exist_ok=True)

with open(os.path.join(out, "part.lef"), "w") as lef:
    lef.write("""VERSION 5.8 ;
MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.024 ;
    END
  END a
  OBS
    LAYER M4 ;
      RECT 0.3 0.3 4.0 1.8 ;
  END
END part
END LIBRARY
""")

with open(os.path.join(out, "top.def"), "w") as out_def:
    out_def.write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -76 -48 ) ( 76 48 ) + RECT M5 ( -76 -23 ) ( 76 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 1 ;
    - u_part part + FIXED ( 2160 2160 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 1000 7000 ) ( 11000 7000 )
      NEW M4 0 + SHAPE STRIPE ( 6000 7000 ) VIA45_1_2_58_58 ;
END SPECIALNETS
END DESIGN
""")

# The partition: its top cell and its own via cell, with a narrow M4 landing (layer 40, M5 50,
# V4 45 in the platform's map), in the database unit of the DEF reader and the cell libraries.
layout = pya.Layout()
layout.dbu = 0.00025
part = layout.create_cell("part")
via = layout.create_cell("VIA_VIA45_1_2_58_58")
for (layer, box) in [((40, 0), (-52, -12, 52, 12)), ((50, 0), (-60, -23, 60, 23)),
                     ((45, 0), (17, -12, 41, 12)), ((45, 0), (-41, -12, -17, 12))]:
    via.shapes(layout.layer(*layer)).insert(pya.DBox(*[nm / 1000 for nm in box]))
part.insert(pya.DCellInstArray(via.cell_index(), pya.DTrans(pya.DPoint(1.0, 1.0))))
part.shapes(layout.layer(40, 0)).insert(pya.DBox(0.3, 0.3, 4.0, 1.8))
layout.write(os.path.join(out, "part.gds"))
print(f"wrote the GDS merge case in {out}")
