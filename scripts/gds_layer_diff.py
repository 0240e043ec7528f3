"""Layers of two GDS files that differ in their top cell.

Usage: $PYTHON_EXE scripts/gds_layer_diff.py BASE.gds CHANGED.gds

Compares the top cells' own shapes, layer by layer (GDS layer and datatype),
as sets of shapes, and the top cells' instances as sets of cell name and
placement. Cells below the top are compared by name and by a digest of
their shapes. Prints, for each layer with a difference, how many shapes
are only in the base and only in the changed file; exits 1 when a file
cannot be read and 0 otherwise. It reports; it judges nothing.
"""
import hashlib
import sys

import klayout.db as kdb


def shape_key(shape):
    return str(shape)


def top_shapes(layout):
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys = [shape_key(s) for s in top.shapes(index).each()]
        if keys:
            layers[(info.layer, info.datatype)] = keys
    instances = set()
    for inst in top.each_inst():
        instances.add((layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.is_regular_array()))
    return top.name, layers, instances


def cell_digests(layout):
    top = layout.top_cell().cell_index()
    digests = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top:
            continue
        h = hashlib.sha256()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for s in sorted(shape_key(s) for s in cell.shapes(index).each()):
                h.update(f"{info.layer}/{info.datatype} {s}\n".encode())
        for inst in cell.each_inst():
            h.update(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}\n".encode())
        digests[cell.name] = h.hexdigest()
    return digests


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    layouts = []
    for path in sys.argv[1:]:
        layout = kdb.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"gds_layer_diff: FAIL cannot read {path}: {error}")
            return 1
        layouts.append(layout)
    (name_a, layers_a, inst_a), (name_b, layers_b, inst_b) = (top_shapes(l) for l in layouts)
    print(f"gds_layer_diff: top cells {name_a} and {name_b}")
    changed = 0
    for key in sorted(set(layers_a) | set(layers_b)):
        a = layers_a.get(key, [])
        b = layers_b.get(key, [])
        set_a, set_b = set(a), set(b)
        only_a = len(set_a - set_b)
        only_b = len(set_b - set_a)
        if only_a or only_b or len(a) != len(b):
            changed += 1
            print(f"gds_layer_diff: layer {key[0]}/{key[1]}: {len(a)} and {len(b)} top-cell shapes, {only_a} only in the base, {only_b} only in the change")
    print(f"gds_layer_diff: {changed} of {len(set(layers_a) | set(layers_b))} top-cell layers differ")
    print(f"gds_layer_diff: top-cell instances: {len(inst_a)} and {len(inst_b)}, {len(inst_a - inst_b)} only in the base, {len(inst_b - inst_a)} only in the change")
    for label, only in (("base", inst_a - inst_b), ("change", inst_b - inst_a)):
        counts = {}
        for name, _, _ in only:
            counts[name] = counts.get(name, 0) + 1
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        print(f"gds_layer_diff: instances only in the {label}, by cell: {listed}")
    cells_a, cells_b = (cell_digests(l) for l in layouts)
    differ = sorted(n for n in set(cells_a) & set(cells_b) if cells_a[n] != cells_b[n])
    print(f"gds_layer_diff: cells below the top: {len(cells_a)} and {len(cells_b)}, {len(set(cells_a) - set(cells_b))} only in the base, {len(set(cells_b) - set(cells_a))} only in the change, {len(differ)} with other content: {' '.join(differ[:10])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
