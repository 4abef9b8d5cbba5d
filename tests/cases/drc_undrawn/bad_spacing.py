# Writes a copy of a layout with two M2 bars 10 nm apart at a point that no
# sign-off draw reaches, which breaks the M2 spacing rule.
#   klayout -b -r bad_spacing.py -rd input=GDS -rd output=GDS -rd x=UM -rd y=UM
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cells()[0]
metal2 = layout.layer(pya.LayerInfo(20, 0))
left = float(x)
bottom = float(y)
top.shapes(metal2).insert(pya.DBox(left, bottom, left + 1.0, bottom + 0.05))
top.shapes(metal2).insert(pya.DBox(left, bottom + 0.06, left + 1.0, bottom + 0.11))
layout.write(output)
