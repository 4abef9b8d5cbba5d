import pya

# KLayout sets folder and output from its -rd options. Macro pixels come from
# the macro view, everything else from the density view.

density = pya.QImage(folder + "/density.png")
macros = pya.QImage(folder + "/macros.png")
picture = density.convertToFormat(pya.QImage.Format_RGB32)

painter = pya.QPainter(picture)
with open(folder + "/macros.txt") as boxes:
    for line in boxes:
        name, x0, y0, x1, y1 = line.split()
        area = pya.QRect(int(x0), int(y0), int(x1) - int(x0) + 1, int(y1) - int(y0) + 1)
        painter.drawImage(area, macros, area)
painter.end()

if not picture.save(output, "PNG"):
    raise SystemExit("cannot write " + output)
