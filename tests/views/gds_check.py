import sys
import pya

# Geometry is compared as merged regions, since a cell can come out of the
# merge with each of its shapes twice.


def hierarchy(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    return {layout.cell(index).name: layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())}


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


top = pya.Layout()
top.read(top_gds)  # noqa: F821
alone = pya.Layout()
alone.read(slice_gds)  # noqa: F821

failures = []
merged = hierarchy(top, block)  # noqa: F821
own = hierarchy(alone, block)  # noqa: F821
if own is None:
    failures.append(f"no cell {block} in {slice_gds}")  # noqa: F821
if merged is None:
    failures.append(f"no cell {block} in {top_gds}")  # noqa: F821
if top.dbu != alone.dbu:
    failures.append(f"database units differ, {top.dbu} and {alone.dbu}")

if not failures:
    top_layers = layers(top)
    own_layers = layers(alone)
    shapes = 0
    doubled = set()
    for name in sorted(set(own) | set(merged)):
        if name not in merged or name not in own:
            failures.append(f"cell {name} is in one file only")
            continue
        if own[name].child_instances() != merged[name].child_instances():
            failures.append(f"cell {name} has {own[name].child_instances()} instances alone and "
                            f"{merged[name].child_instances()} in the top")
        for key in sorted(set(own_layers) | set(top_layers)):
            own_shapes = own[name].shapes(own_layers[key]) if key in own_layers else None
            top_shapes = merged[name].shapes(top_layers[key]) if key in top_layers else None
            own_count = own_shapes.size() if own_shapes is not None else 0
            top_count = top_shapes.size() if top_shapes is not None else 0
            shapes += own_count
            if own_count == top_count == 0:
                continue
            if own_count != top_count:
                if name == block:  # noqa: F821
                    failures.append(f"{name} has {own_count} shapes on {key} alone and {top_count} in the top")
                doubled.add(name)
            own_region = pya.Region(own_shapes) if own_shapes is not None else pya.Region()
            top_region = pya.Region(top_shapes) if top_shapes is not None else pya.Region()
            if not (own_region ^ top_region).is_empty():
                failures.append(f"cell {name} differs on layer {key[0]}/{key[1]}")
    print(f"gds: {block} in {slice_gds}: {len(own) - 1} cells below it, {shapes} shapes")  # noqa: F821
    if shapes == 0:
        failures.append(f"{block} has no shapes in {slice_gds}")  # noqa: F821
    if doubled:
        print(f"gds: {len(doubled)} cells below {block} hold their shapes more than once in the top's GDS, "  # noqa: F821
              f"the same geometry ({', '.join(sorted(doubled)[:3])}, ...)")
    if merged[block].bbox() != own[block].bbox():  # noqa: F821
        failures.append(f"{block} spans {merged[block].bbox()} in the top and {own[block].bbox()} alone")  # noqa: F821
    placements = 0
    for parent in top.top_cells():
        for instance in parent.each_inst():
            if instance.cell.name == block:  # noqa: F821
                placements += 1
    print(f"gds: {placements} placements of {block} in {', '.join(cell.name for cell in top.top_cells())}")  # noqa: F821
    if placements != int(copies):  # noqa: F821
        failures.append(f"{placements} placements of {block}, expected {copies}")  # noqa: F821

for failure in failures[:20]:
    print(f"gds: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"gds: PASS, {block} in the top has the cells, instances and geometry of its own GDS")  # noqa: F821
