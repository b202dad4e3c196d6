import sys

import klayout.db as db

# A hand-off layout with a second top cell, an empty 512x64 SRAM, no 512x32
# SRAMs and each partition drawn as a bare outline on Metal1.
layout = db.Layout()
layout.dbu = 0.001
metal1 = layout.layer(8, 0)

ringlet = layout.create_cell("rpr_ringlet")
ringlet.shapes(metal1).insert(db.Box(0, 0, 2573760, 650000))
sram = layout.create_cell("RM_IHPSG13_1P_512x64_c2_bm_bist")

old_top = layout.create_cell("rpr_mac_old")
old_top.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))

top = layout.create_cell("rpr_mac")
top.shapes(metal1).insert(db.Box(0, 0, 2649120, 3833160))
for index in range(6):
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(40000 + 800000 * index, 100000)))
for index in range(4):
    top.insert(db.CellInstArray(ringlet.cell_index(), db.Trans(37680, 1000000 + 690000 * index)))

layout.write(sys.argv[1])
