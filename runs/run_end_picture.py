# Writes runs/run-end.png from the metal-only change's DEF, its list of changed nets and its table of
# taken spares:
#   klayout -zz -r runs/run_end_picture.py -rd def=build/eco/run-end/6_final.def \
#     -rd nets=build/eco/run-end/eco_nets.txt -rd taken=build/eco/run-end/reports/eco_spares.rpt -rd image=runs/run-end.png
import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
           "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in masters]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
dbu = layout.dbu

# TAKEN SPARES
# Each taken spare is drawn as a filled box over its cell, found by name in the DEF.
with open(taken) as handle:
    spares = [line.split()[2] for line in handle.read().splitlines()[1:] if line.strip()]
places = {}
with open(globals()["def"]) as handle:
    for line in handle:
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in spares:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
taken_layer = layout.layer(pya.LayerInfo(1000, 0, "TAKEN"))
for name, (x, y) in places.items():
    top.shapes(taken_layer).insert(pya.Box(x, y, x + int(4 / dbu), y + int(3.78 / dbu)))

# CHANGED NETS
# The routed segments of every changed net, one marker layer for each metal, read from the DEF's
# NETS section. Vias are left out.
with open(nets) as handle:
    changed = set(handle.read().split())
colours = {"Metal1": 0x2060d0, "Metal2": 0x20a040, "Metal3": 0xd08020, "Metal4": 0x9030c0, "Metal5": 0x20b0b0}
wire_layers = {name: layout.layer(pya.LayerInfo(1001 + number, 0, "WIRE" + name)) for number, name in enumerate(colours)}
half = int(0.6 / dbu)
bounds = pya.Box()
current = None
in_nets = False
with open(globals()["def"]) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "") if match.group(1).replace("\\", "") in changed else None
            continue
        if current is None:
            continue
        match = re.search(r"(?:ROUTED|NEW) (Metal\d)\s+(?:\S+\s+)?\( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)", line)
        if not match:
            continue
        metal, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(wire_layers[metal]).insert(box)
        bounds += box
for x, y in places.values():
    bounds += pya.Box(x, y, x + int(4 / dbu), y + int(3.78 / dbu))
view.add_missing_layers()
view.max_hier()

# LAYER COLOURS
shown = {"WIRE" + name: colour for name, colour in colours.items()}
shown.update(OUTLINE=0xc8c8c8, TAKEN=0xd02020)
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    key = next((name for name in shown if props.source.split("/")[0].split(" ")[0].startswith(name)), None)
    if key is None:
        props.visible = False
    else:
        props.fill_color = shown[key]
        props.frame_color = shown[key]
        props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
margin = int(20 / dbu)
view.zoom_box(pya.DBox(bounds.enlarged(margin, margin)) * dbu)
view.save_image(image, 1400, 1000)
print("run-end picture: %d taken spares, %d changed nets, box %.0f x %.0f um, wrote %s"
      % (len(places), len(changed), bounds.width() * dbu, bounds.height() * dbu, image))
