"""Layers whose shapes differ between two GDS files of one design, cell by cell, as the masks of a change."""
import argparse
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#"):
                names[(int(fields[2]), int(fields[3]))] = f"{fields[0]} {fields[2]}/{fields[3]}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--map", required=True, help="the kit's layer map, for the layers' names")
    parser.add_argument("--frozen", nargs="*", default=[], help="layer names (as 'TopMetal1 drawing') that must not differ")
    arguments = parser.parse_args()

    start = db.Layout()
    start.read(arguments.start)
    final = db.Layout()
    final.read(arguments.final)
    names = layer_names(arguments.map)

    added = Counter()
    removed = Counter()
    instances = Counter()
    state = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    def only_in_start(*_):
        removed[(state["cell"], state["layer"])] += 1

    def only_in_final(*_):
        added[(state["cell"], state["layer"])] += 1

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", only_in_start)
        setattr(diff, f"on_{kind}_in_b_only", only_in_final)
    # A via is an instance of a via cell in the GDS: its layers count as changed, a cell placed or removed fails.
    def instance_change(instance, kind):
        name = (final if kind == "added" else start).cell(instance.cell_index).name
        if name.lower().startswith("via"):
            for layer in vias.setdefault(name, via_layers(final if kind == "added" else start, instance.cell_index)):
                (added if kind == "added" else removed)[(state["cell"], layer)] += 1
        else:
            instances[(state["cell"], kind, name)] += 1

    vias = {}

    def via_layers(layout, index):
        cell = layout.cell(index)
        return [names.get((layout.get_info(layer).layer, layout.get_info(layer).datatype), str(layout.get_info(layer)))
                for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]

    diff.on_instance_in_a_only = lambda instance, _: instance_change(instance, "removed")
    diff.on_instance_in_b_only = lambda instance, _: instance_change(instance, "added")
    diff.compare(start, final, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

    keys = sorted(set(added) | set(removed), key=lambda key: (key[0], key[1]))
    print(f"{'cell':<24} {'layer':<22} {'added':>7} {'removed':>7}")
    for cell, layer in keys:
        if added[(cell, layer)] or removed[(cell, layer)]:
            print(f"{cell:<24} {layer:<22} {added[(cell, layer)]:>7} {removed[(cell, layer)]:>7}")
    for (cell, kind, name), number in sorted(instances.items()):
        print(f"{cell:<24} {kind + ' ' + name:<22} {number:>7}")
    changed = sorted({layer.split()[0] for (cell, layer) in keys if added[(cell, layer)] or removed[(cell, layer)]})
    print(f"layers changed: {' '.join(changed) if changed else 'none'}")
    frozen = [layer for layer in changed if any(layer == name.split()[0] for name in arguments.frozen)]
    if instances or frozen:
        print(f"FAIL {'cells placed or removed' if instances else ''} {' '.join(frozen)}".rstrip())
        return 1
    print("PASS no cell placed or removed, and no frozen layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
