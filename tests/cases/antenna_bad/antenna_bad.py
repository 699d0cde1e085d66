# Bad input for the strict antenna check: one inverter of the kit whose
# input takes a 1 um by 1,000 um Metal2 wire and no diode
#   klayout -zz -r tests/cases/antenna_bad/antenna_bad.py -rd cells=KIT.gds -rd out=BAD.gds

import pya

layout = pya.Layout()
layout.dbu = 0.001
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans()))

# Via1 on the inverter's A pin (Metal1 0.31 to 0.625, 1.52 to 1.85 um),
# and the Metal2 wire from it
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(via1).insert(pya.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(pya.DBox(0.30, 1.50, 1000.30, 2.50))

# The top and the inverter alone
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
print(f"antenna_bad: wrote {out}")
