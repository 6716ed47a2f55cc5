"""The top's layout with each lane as an empty cell of its outline and pins, and both layouts read back."""

import sys

import klayout.db as db

KEPT_DATATYPES = {2, 25}
BOUNDARY = (189, 4)


def fail(message):
    print(f"views gds: {message}")
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def lane_references(layout, top):
    return sum(1 for instance in top.each_inst() if instance.cell.name == "stirc_lane")


merged_path, lane_path, output_path = sys.argv[1:4]

# merged top and the lane as handed off
lane_layout = db.Layout()
lane_layout.read(lane_path)
lane_tops = [cell.name for cell in lane_layout.top_cells()]
if lane_tops != ["stirc_lane"]:
    fail(f"{lane_path} has top cells {lane_tops}")
lane_shapes = shape_count(lane_layout, lane_layout.cell("stirc_lane"))

layout = db.Layout()
layout.read(merged_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["stirc"]:
    fail(f"{merged_path} has top cells {tops}")
top = layout.cell("stirc")
lane = layout.cell("stirc_lane")
if lane is None or lane_references(layout, top) != 4:
    fail(f"{merged_path} does not place four stirc_lane cells")
if shape_count(layout, lane) != lane_shapes or lane.child_instances() == 0:
    fail(f"the lane in {merged_path} differs from {lane_path}")
merged_cells = layout.cells()
print(f"views gds: merged top holds 4 lanes, each {lane.child_instances()} instances and {lane_shapes} shapes")

# the lane cell emptied down to its outline and pins
lane.prune_subcells()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype not in KEPT_DATATYPES and (info.layer, info.datatype) != BOUNDARY:
        lane.shapes(layer).clear()
layout.write(output_path)

# read back
alone = db.Layout()
alone.read(output_path)
tops = [cell.name for cell in alone.top_cells()]
empty_lane = alone.cell("stirc_lane")
if tops != ["stirc"] or empty_lane is None or lane_references(alone, alone.cell("stirc")) != 4:
    fail(f"{output_path} lost the top or its lanes")
if empty_lane.child_instances() != 0:
    fail(f"{output_path} still holds the lane's contents")
boundary = alone.find_layer(*BOUNDARY)
if boundary is None or empty_lane.shapes(boundary).size() != 1:
    fail(f"{output_path} lost the lane's outline")
print(f"views gds: top alone holds 4 empty lanes of {shape_count(alone, empty_lane)} pin and outline shapes, "
      f"{alone.cells()} cells against {merged_cells} merged")
