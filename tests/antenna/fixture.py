# KLayout script (klayout -b -r fixture.py -rd out=FILE -rd diode=0|1|late): a one-inverter layout for the GDS antenna
# check. A Metal1 wire of 0.25 x 400 um joins the inverter's input (gate area 0.24 um2 in the kit's LEF), a ratio
# of about 400 on Metal1 and every level above; with diode=1 an sg13g2_antennanp beside the input joins the same
# wire on Metal1; with diode=late the diode stands beside the wire and joins it only through Via1 and Metal2, so that
# it protects nothing while Metal1 is etched. Cells come from the kit's GDS at run time.
import os
import pya

kit_gds = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
out_file = globals().get("out")
mode = globals().get("diode", "0")
if mode not in ("0", "1", "late"):
    raise RuntimeError("fixture: diode is 0, 1 or late")
if not out_file:
    raise RuntimeError("fixture: give -rd out=FILE")

layout = pya.Layout()
layout.read(kit_gds)
layout.dbu = 0.001
top = layout.create_cell("antenna_fixture")
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError("fixture: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
metal1 = layout.layer(8, 0)
# The inverter's input pin lies at x 0.31 to 0.625, y 1.52 to 1.85 (kit LEF); the wire ends inside it and runs west.
top.shapes(metal1).insert(pya.DBox(-400.0, 1.56, 0.55, 1.81))
if mode == "1":
    # The diode's pin A has a Metal1 bar at x 0.38 to 0.63, y 1.13 to 2.68 of its cell: placed at x -10 it meets the wire.
    top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(pya.Point(-10000, 0))))
elif mode == "late":
    # One row up (y 5), its bar spans y 6.13 to 7.68; a Metal2 strap with a Via1 at each end joins bar and wire.
    top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(pya.Point(-10000, 5000))))
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    top.shapes(via1).insert(pya.DBox(-9.595, 1.59, -9.405, 1.78))
    top.shapes(via1).insert(pya.DBox(-9.595, 6.8, -9.405, 6.99))
    top.shapes(metal2).insert(pya.DBox(-9.65, 1.54, -9.35, 7.04))
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out_file, options)
