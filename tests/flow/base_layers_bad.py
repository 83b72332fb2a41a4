import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]
wanted = set(sys.argv[3:])  # names of the inputs to write, every one if none is given
top_name = "fdmd"
site = 0.48  # CoreSite width, um
victim_master = "sg13g2_nand2_1"


def load():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell(top_name)


def chosen(name):
    return not wanted or name in wanted


def write(layout, name, note):
    path = os.path.join(folder, name)
    layout.write(path)
    print("wrote %s: %s" % (path, note))


def victim(top):
    found = [instance for instance in top.each_inst() if instance.cell.name == victim_master]
    return min(found, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))


# GOOD COPY
if chosen("copy"):
    # Written again by KLayout, so the cell order and the file layout may differ from the source.
    layout, top = load()
    write(layout, "copy.gds", "unchanged")

# MOVED INSTANCE
if chosen("moved"):
    layout, top = load()
    instance = victim(top)
    before = instance.dbbox()
    instance.transform(db.DTrans(site, 0.0))
    write(layout, "moved.gds", "%s at %s moved by one site to %s" % (victim_master, before, instance.dbbox()))

# ADDED INSTANCE
if chosen("added"):
    layout, top = load()
    instance = victim(top)
    added = top.insert(db.DCellInstArray(instance.cell_index, db.DTrans(instance.dcplx_trans.disp + db.DVector(10.0, 0.0))))
    write(layout, "added.gds", "%s added at %s" % (victim_master, added.dbbox()))

# ACTIV IN THE TOP CELL
if chosen("drawn"):
    layout, top = load()
    box = db.DBox(100.0, 100.0, 101.0, 101.0)
    top.shapes(layout.layer(1, 0)).insert(box)
    write(layout, "drawn.gds", "Activ box %s in the top cell" % box)

# MISSING TOP CELL
if chosen("renamed"):
    layout, top = load()
    top.name = top_name + "_renamed"
    write(layout, "renamed.gds", "top cell renamed to " + top.name)

# EMPTY LAYER
if chosen("no_psd"):
    layout, top = load()
    layout.clear_layer(layout.find_layer(14, 0))
    write(layout, "no_psd.gds", "pSD 14/0 cleared in every cell")

# EXTRA LAYER
# PWell 46/0 is a base layer that the block never draws.
if chosen("extra"):
    layout, top = load()
    box = db.DBox(100.0, 100.0, 101.0, 101.0)
    top.shapes(layout.layer(46, 0)).insert(box)
    write(layout, "extra.gds", "PWell box %s in the top cell" % box)

# UNREADABLE FILE
if chosen("truncated"):
    path = os.path.join(folder, "truncated.gds")
    with open(source, "rb") as original, open(path, "wb") as copy:
        copy.write(original.read(1 << 20))
    print("wrote %s: first MiB of the source" % path)
