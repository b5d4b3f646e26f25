import pya

label = f"gds {gds_file.split('/')[-1]}"


def verdict(ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
    raise SystemExit(0 if ok else 1)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    verdict(False, f"unreadable: {error}")

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    verdict(False, f"top cells {', '.join(tops) or 'none'}, expected {top_cell} alone")
top = layout.cell(top_cell)
if top.bbox().empty():
    verdict(False, f"{top_cell} is empty")

# LAYERS
# Layers that hold shapes anywhere below the top cell
layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]

# PLACED BLOCKS
# NAME:COUNT, each block placed that many times in the top cell. A block without layout is reported as empty.
blocks = []
for entry in children.split():
    name, expected = entry.split(":")
    cell = layout.cell(name)
    count = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    if count != int(expected):
        verdict(False, f"{count} instances of {name} in {top_cell}, expected {expected}")
    blocks.append(f"{count} {name}{' (empty)' if cell.bbox().empty() else ''}")

box = top.dbbox()
detail = f"top cell {top_cell}, {box.width():.3f} x {box.height():.3f} um, {len(layers)} layers, {layout.cells()} cells"
if blocks:
    detail += ", placed " + ", ".join(blocks)
verdict(True, detail)
