# ============================================================================
# mask_diff.py : masks that differ between two top GDS files
# ============================================================================

# Run as klayout -zz -r mask_diff.py -rd old=GDS -rd new=GDS -rd tech=LYT
# -rd out=FILE. Each cell is compared on its own shapes, layer by layer, and
# on its instances, so that the lanes and library cells, which both files
# hold alike, are read once and never flattened.

import collections
import re

import pya

old_path = globals()['old']
new_path = globals()['new']
old = pya.Layout()
old.read(old_path)
new = pya.Layout()
new.read(new_path)

# Layer names from the kit's technology file
names = {}
text = open(globals()['tech']).read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name


def layer_name(info):
    return names.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


old_layers = layers(old)
new_layers = layers(new)
changed = {}


def note(key, count, area):
    total = changed.setdefault(key, [0, 0.0])
    total[0] += count
    total[1] += area


# Shapes of each cell
old_cells = {cell.name: cell for cell in old.each_cell()}
new_cells = {cell.name: cell for cell in new.each_cell()}
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in old_cells or name not in new_cells:
        note(('cells', 0), 1, 0.0)
        continue
    for key in sorted(set(old_layers) | set(new_layers)):
        before = pya.Region(old_cells[name].shapes(old_layers[key])) if key in old_layers else pya.Region()
        after = pya.Region(new_cells[name].shapes(new_layers[key])) if key in new_layers else pya.Region()
        difference = before ^ after
        if not difference.is_empty():
            note(key, difference.count(), difference.area() * new.dbu * new.dbu)

    # Instances: a via or cell placed in one file alone changes the masks
    # of every layer that it draws on
    def placements(layout, cell):
        return collections.Counter((inst.cell.name, str(inst.trans), inst.na, inst.nb) for inst in cell.each_inst())
    before = placements(old, old_cells[name])
    after = placements(new, new_cells[name])
    for layout, cells, index_of, extra in ((old, old_cells, old_layers, before - after),
                                           (new, new_cells, new_layers, after - before)):
        for (child, trans, na, nb), count in extra.items():
            if (na, nb) != (1, 1) and (na, nb) != (0, 0):
                note(('arrays', 0), count, 0.0)
            for key, index in index_of.items():
                region = pya.Region(cells[child].begin_shapes_rec(index))
                if not region.is_empty():
                    note(key, count, count * region.area() * layout.dbu * layout.dbu)
            note(('instances', 0), count, 0.0)

with open(globals()['out'], 'w') as out:
    out.write(f'# Masks of {new_path} against {old_path}, written by mask_diff.py\n')
    out.write('# layer    gds      status       shapes   area_um2\n')
    for key in sorted(set(old_layers) | set(new_layers)):
        info = pya.LayerInfo(*key)
        count, area = changed.get(key, [0, 0.0])
        status = 'changed' if count else 'unchanged'
        out.write(f'{layer_name(info):<10} {key[0]:>3}/{key[1]:<3}  {status:<9} {count:>9} {area:>10.3f}\n')
    for key in (('cells', 0), ('instances', 0), ('arrays', 0)):
        count = changed.get(key, [0, 0.0])[0]
        out.write(f'{key[0]:<10} {"-":>7}  {"changed" if count else "unchanged":<9} {count:>9} {0.0:>10.3f}\n')
