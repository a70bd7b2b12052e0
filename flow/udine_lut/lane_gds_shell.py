# ============================================================================
# lane_gds_shell.py : the lane's layout for the top's GDS merge
# ============================================================================

# The merge draws the top's DEF, then reads the kit's cell layouts and this
# file into the same layout, and cells of the same name add up. The lane's
# own GDS holds a copy of each standard cell that it uses, and of the vias
# of the technology and of its DEF, which the merge would draw a second time
# over the kit's and the top's own. This copy keeps the lane's cell whole
# and leaves empty, under their names, the cells that the merge draws from
# elsewhere: the kit's standard cells, the technology's vias and the vias
# that the top's DEF defines. The lane's other vias stay as drawn.
import re

import pya

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

args = globals()
source, target = args["in"], args["out"]


def names_after(path, start, stop, pattern):
    """Names that pattern finds in the lines of path between start and stop."""
    names = set()
    inside = start is None
    with open(path) as stream:
        for line in stream:
            if start is not None and line.startswith(start):
                inside = True
            elif stop is not None and line.startswith(stop):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    names.add("VIA_" + match.group(1))
    return names


tech_vias = names_after(args["tech_lef"], None, None, re.compile(r"^VIA (\S+)"))
top_vias = names_after(args["def"], "VIAS", "END VIAS", re.compile(r"^\s*- (\S+)"))
if not tech_vias:
    raise SystemExit(f"{args['tech_lef']}: no VIA found")

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "lut_lane":
    raise SystemExit(f"{source}: expected the single top cell lut_lane, found {[c.name for c in tops]}")
lane = tops[0]

emptied = {"standard cells": 0, "vias": 0}
kept = []
for index in lane.called_cells():
    cell = layout.cell(index)
    if STANDARD_CELL.search(cell.name):
        emptied["standard cells"] += 1
    elif cell.name in tech_vias or cell.name in top_vias:
        emptied["vias"] += 1
    else:
        kept.append(cell.name)
        continue
    cell.clear_shapes()
    cell.clear_insts()
if emptied["standard cells"] == 0:
    raise SystemExit(f"{source}: no standard cell found under lut_lane")
layout.write(target)
print(f"lane_gds_shell: emptied {emptied['standard cells']} standard cells and {emptied['vias']} vias "
      f"under lut_lane, kept {len(kept)} ({' '.join(sorted(kept))}); written to {target}")
