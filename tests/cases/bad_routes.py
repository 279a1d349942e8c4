#!/usr/bin/env python3
"""Write routed-level reports and layouts that check_route.py must reject, into the folder given.

Each case is a folder with the three reports, a small top DEF and its GDS: a router marker,
a marker left after the ECO, an unrouted net, an unreadable count, a wire, a via, a fill
and a GDS shape in the keep-out, a missing, an unreadable and an empty GDS, a DEF without the
keep-out's blockages, and one clean case that must pass.
"""

import os
import re
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

CLEAN_DRC = ""
MARKER_DRC = "violation type: Short\n  srcs: net1 net2\n  bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M3\n"
CLEAN_ECO = "router markers after the ECO: 0\n"
CLEAN_OPEN = "nets checked: 10\nunrouted nets: 0\n"

# A 120 x 100 um top with its keep-out at x 50 to 90, y 0 to 40 um. Every clean shape stays
# outside it or touches its edge, and the M8 strap and its M8 to M9 via may pass over it.
CLEAN_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
VIAS 3 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
    ;
END NONDEFAULTRULES
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M2 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M3 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M4 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M5 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M6 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - LAYER M7 RECT ( 50000 0 ) ( 90000 40000 ) ;
    - PLACEMENT RECT ( 50000 0 ) ( 90000 40000 ) ;
END BLOCKAGES
FILLS 1 ;
    - LAYER M2 RECT ( 100000 60000 ) ( 101000 60100 ) ;
END FILLS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 20250 ) ( 50000 20250 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 90000 20250 ) ( 120000 20250 )
      NEW M8 544 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 70000 52000 ) ( 70000 100000 )
      NEW M7 0 + SHAPE STRIPE ( 70000 60000 ) via7_8_544_1600_21_7_78_78
      NEW M8 0 + SHAPE STRIPE ( 70000 20000 ) via8_9_1600_1600_14_14_114_114 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M3 34 + SHAPE DRCFILL ( 100000 20000 ) ( 100090 20000 ) ;
END SPECIALNETS
NETS 2 ;
    - n_edge ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 40000 30000 ) ( 49991 * )
      NEW M3 ( 40000 30000 ) ( * 45000 )
      NEW M2 ( 40000 30000 ) VIA23_1_3_36_36
      NEW M1 ( 40000 45000 ) VIA12
      NEW M2 ( 45000 30000 ) RECT ( -23 -9 -5 9 ) ;
    - n_clock ( u_c Y ) ( u_d CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 60000 40018 ) ( 80000 * )
      NEW M4 TAPER ( 95000 40000 ) ( 100000 * ) ;
END NETS
END DESIGN
"""

DEF_EDITS = {
    "keepout_net": ("NEW M1 ( 40000 45000 ) VIA12", "NEW M1 ( 40000 45000 ) VIA12\n      NEW M3 ( 60000 30000 ) ( * 45000 )"),
    "keepout_via": ("( 70000 60000 ) via7_8_544_1600_21_7_78_78", "( 70000 60000 ) via7_8_544_1600_21_7_78_78\n      NEW M7 0 + SHAPE STRIPE ( 70000 40700 ) via7_8_544_1600_21_7_78_78"),
    "keepout_fill": ("RECT ( 100000 60000 ) ( 101000 60100 )", "RECT ( 80000 10000 ) ( 81000 10100 )"),
    "no_blockage": ("    - LAYER M4 RECT ( 50000 0 ) ( 90000 40000 ) ;\n", ""),
}
GDS_KINDS = {"keepout_net": "net", "keepout_gds": "hierarchy", "empty_gds": "empty", "unreadable_gds": "garbage"}
CASES = {
    "clean": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "marker": (MARKER_DRC, CLEAN_ECO, CLEAN_OPEN),
    "eco_marker": (CLEAN_DRC, "router markers after the ECO: 2\n", CLEAN_OPEN),
    "open_net": (CLEAN_DRC, CLEAN_ECO, "nets checked: 10\nunrouted nets: 1\n  n42\n"),
    "unreadable": (CLEAN_DRC, CLEAN_ECO, "nets checked: 10\nunrouted nets: some\n"),
    "keepout_net": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "keepout_via": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "keepout_fill": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "keepout_gds": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "no_gds": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "unreadable_gds": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "empty_gds": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
    "no_blockage": (CLEAN_DRC, CLEAN_ECO, CLEAN_OPEN),
}


# Drawing layers from the kit's layer properties, not from the map that the check reads
def drawing_layers():
    with open(os.path.join(PLATFORM, "KLayout", "asap7.lyp")) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype)) for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\w+) drawing</name>", text)}


def write_gds(path, kind, layers):
    if kind == "garbage":
        with open(path, "w") as handle:
            handle.write("not a layout\n")
        return
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("fre_top")
    block = layout.create_cell("block")

    def box(cell, name, x1, y1, x2, y2, datatype=None):
        layer, drawing = layers[name]
        index = layout.layer(layer, drawing if datatype is None else datatype)
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    box(top, "M8", 69.728, 0, 70.272, 100)
    box(top, "M9", 60, 19.2, 80, 20.8)
    box(block, "M8", 0, 0, 10, 0.04)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(5, 60))))
    if kind != "empty":
        box(top, "M1", 0, 20.241, 50, 20.259)
        box(top, "M1", 90, 20.241, 120, 20.259)
        box(top, "M2", 39.991, 29.991, 50, 30.009)
        box(top, "M2", 39.991, 29.991, 40.009, 30.009, datatype=251)
        box(top, "M7", 69.728, 52, 70.272, 100)
        box(block, "M1", 0, 0, 10, 0.018)
        box(block, "V1", 1, 0, 1.018, 0.018)
    if kind == "net":
        box(top, "M3", 59.991, 30, 60.009, 45)
    if kind == "hierarchy":
        probe = layout.create_cell("probe")
        box(probe, "M4", 0, 0, 5, 0.024)
        top.insert(db.DCellInstArray(probe.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(75, 10))))
    layout.write(path)


def main():
    out = sys.argv[1]
    layers = drawing_layers()
    for name, (drc, eco, open_nets) in CASES.items():
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for file, text in (("5_2_route_drc.rpt", drc), ("5_3_eco_markers.txt", eco), ("6_final_open_nets.txt", open_nets)):
            with open(os.path.join(folder, file), "w") as handle:
                handle.write(text)

        text = CLEAN_DEF
        if name in DEF_EDITS:
            old, new = DEF_EDITS[name]
            if old not in text:
                raise SystemExit(f"bad_routes: no '{old}' to edit for {name}")
            text = text.replace(old, new)
        with open(os.path.join(folder, "6_final.def"), "w") as handle:
            handle.write(text)
        if name != "no_gds":
            write_gds(os.path.join(folder, "6_final.gds"), GDS_KINDS.get(name, "clean"), layers)


if __name__ == "__main__":
    main()
