# GDS without diodes

# Empty every diode cell of a copy, the antenna check's bad input
layout = pya.Layout()
layout.read(src)
cleared = [cell.name for cell in layout.each_cell() if cell.name.startswith("sg13g2_antennanp")]
if not cleared:
    raise RuntimeError(f"no diode cell in {src}")
for name in cleared:
    layout.cell(name).clear_shapes()
layout.write(dst)
print(f"no_diodes: emptied {', '.join(cleared)} in {dst}")
