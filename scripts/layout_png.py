import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import lef_sizes, read_def  # noqa: E402

COLORS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f",
          "#bcbd22", "#17becf", "#393b79", "#ad494a", "#637939", "#843c39", "#7b4173", "#3182bd"]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
def_file, png_file = sys.argv[1], sys.argv[2]
lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")] + sys.argv[3:]

die, pins, components, blockages = read_def(def_file)
sizes = lef_sizes(lefs)

# one layer for each unit, by the first level of the instance name
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
groups = {}
for name, component in components.items():
    if component["master"] not in sizes or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    # Cells that the flow adds at the level's top, such as clock, hold and repair buffers, may
    # carry a unit's name inside their own, so only a first level named u_* counts as a unit.
    unit = name.split(".")[0].split("/")[0] if "." in name or "/" in name else "glue"
    if not unit.startswith("u_"):
        unit = "glue"
    if component["master"].startswith("fakeram") or component["master"] == "kfdp_tile":
        unit = component["master"]
    layer = groups.setdefault(unit, layout.layer(len(groups) + 1, 0))
    top.shapes(layer).insert(db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height))
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout_from_layout(layout, True) if hasattr(view, "load_layout_from_layout") else None
if index is None:
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for number, (unit, layer) in enumerate(sorted(groups.items(), key=lambda item: item[1])):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = int(COLORS[number % len(COLORS)][1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"100/0@{index + 1}"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
print("units:", ", ".join(sorted(groups)))
