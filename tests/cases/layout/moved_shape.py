import sys

import klayout.db as db

# words: input GDS, output GDS, layer/datatype; one shape on that layer moved 0.5 um east
input_file, output_file, layer_name = sys.argv[1], sys.argv[2], sys.argv[3]
layer_number, datatype = (int(value) for value in layer_name.split("/"))

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
layer = layout.find_layer(layer_number, datatype)
if layer is None:
    sys.exit(f"moved_shape: no {layer_name} in {input_file}")

# A shape inside a cell would move in every instance, so the first instance that holds the layer
# is flattened into the top cell when the top cell has no shape of its own there.
if top.shapes(layer).is_empty():
    instance = next((instance for instance in top.each_inst() if not instance.cell.shapes(layer).is_empty()), None)
    if instance is None:
        sys.exit(f"moved_shape: no instance in {top.name} holds {layer_name}")
    print(f"moved_shape: {instance.cell.name} at {instance.dcplx_trans} flattened")
    instance.flatten(1)

shape = next(top.shapes(layer).each())
before = shape.dbbox()
shape.transform(db.Trans(db.Vector(round(0.5 / layout.dbu), 0)))
layout.write(output_file)
print(f"moved_shape: {layer_name} shape {before} moved to {shape.dbbox()}, written to {output_file}")
