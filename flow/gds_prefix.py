# Copy of a block's GDS whose via and fill cells carry the block's name
# KLayout merges cells of equal name when it reads a second file into a
# layout, and each level's DEF streams its vias and fill as cells named
# VIA_* and *_DEF_FILL, so the top's and the partition's cells of one name
# were drawn as one (sign-off's drc and lvs, run signoff-1).
import pya

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1
layout.write(out_file)
print(f"gds_prefix: {renamed} cells of {top.name} renamed")
