# Picture of the ECO's new cells
import os
import re

import pya

# Read the arguments
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
def_file = os.environ["DEF"]
picture = os.environ["PICTURE"]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
width = int(os.environ.get("WIDTH", "1600"))
height = int(os.environ.get("HEIGHT", "900"))
new_cell = re.compile(r"^(header_error_(?!FILLER)|u_regs\.(bad_length|length_held|error_flags\\\[3\\\]))")
cell_lefs = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]

# Read the size of every cell from the LEFs, in microns
sizes = {}
for path in cell_lefs:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Find the new cells and their places in the DEF
boxes = []
units = 1000.0
in_components = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            if not new_cell.match(words[1]):
                continue
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if not place:
                raise SystemExit("picture: no place for " + words[1])
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            cell_width, cell_height = sizes[words[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            boxes.append(pya.DBox(x, y, x + cell_width, y + cell_height))
if not boxes:
    raise SystemExit("picture: no new cell in " + def_file)
area = pya.DBox()
for box in boxes:
    area += box
area = area.enlarged(5.0, 5.0)
print("picture: %d new cells within %s um" % (len(boxes), area))

# Load the layout with cell outlines and signal wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Mark the new cells and draw the area around them
markers = []
for box in boxes:
    marker = pya.Marker(view)
    marker.set(box)
    marker.color = 0xff3030
    marker.frame_color = 0xffff00
    marker.dither_pattern = 0
    markers.append(marker)
view.zoom_box(area)
view.save_image(picture, width, height)
print("picture: wrote " + picture)
