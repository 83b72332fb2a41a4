import hashlib
import re
import sys
import time
from collections import Counter

import klayout.db as db

# LAYERS
# GDS numbers are the kit's. Every layer outside the metal stack is compared, named here or not,
# so a base layer that only one file draws is still caught. Boxes, polygons and paths count on
# every datatype. Text objects are skipped, because no mask is made from them (the kit's cells
# and macros draw text only on TEXT 63/0 and on metal text datatypes).
NAMES = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD",
         (31, 0): "NWell", (16, 0): "DigiBnd", (25, 0): "SRAM", (99, 31): "Recog.diode",
         (63, 0): "TEXT", (189, 4): "prBoundary"}
REQUIRED = [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0)]  # a placed block always draws these
METAL_STACK = {8, 19, 10, 29, 30, 49, 50, 36, 129, 66, 67, 125, 126, 133, 134, 9}  # Metal1 to Passiv
SHOWN = 5

# MODES
# Two files are compared shape by shape. --digest writes a digest of one file, and --check compares
# a file with such a digest.
# --layers digests every layer of two files, the metal stack included, lists those that differ and
# fails if one of them is outside the metal stack. It is the mask record of a metal-only change.
arguments = sys.argv[1:]
mode = "compare"
if arguments and arguments[0] in ("--digest", "--check", "--layers"):
    mode = arguments.pop(0)[2:]
needed = 1 if mode == "digest" else 2
if len(arguments) not in (needed, needed + 1):
    print("FAIL usage: base_layers.py REFERENCE NEW [TOP], base_layers.py --digest GDS [TOP], "
          "base_layers.py --check DIGEST GDS [TOP] or base_layers.py --layers REFERENCE NEW [TOP]")
    sys.exit(2)
paths = arguments[:needed]
gds_paths = paths if mode in ("compare", "layers") else paths[-1:]
top_name = arguments[needed] if len(arguments) > needed else "fdmd"
started = time.time()
failed = []


def report(ok, name, detail):
    print("%s %s: %s" % ("equal" if ok else "FAIL", name, detail))
    if not ok:
        failed.append(name)


# READ
# The metal stack is left out at reading, which shortens the read.
ranges = []
for layer in range(65536):
    if layer in METAL_STACK and mode != "layers":
        continue
    if ranges and ranges[-1][1] == layer - 1:
        ranges[-1][1] = layer
    else:
        ranges.append([layer, layer])
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap.from_string("\n".join("%d-%d/*:*/*" % tuple(pair) for pair in ranges))
options.create_other_layers = False

layouts = []
for path in gds_paths:
    layout = db.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        report(False, "read " + path, str(error).splitlines()[0])
        continue
    if not layout.has_cell(top_name):
        report(False, "top cell", "%s has no cell %s" % (path, top_name))
        continue
    if not layout.cell(top_name).is_top():
        report(False, "top cell", "%s places %s inside another cell" % (path, top_name))
        continue
    layouts.append(layout)
if failed:
    sys.exit(1)
if mode in ("compare", "layers") and layouts[0].dbu != layouts[1].dbu:
    report(False, "dbu", "%g um in the reference, %g um in the new file" % (layouts[0].dbu, layouts[1].dbu))
    sys.exit(1)
dbu = layouts[0].dbu
tops = [layout.cell(top_name).cell_index() for layout in layouts]
print("base-layers: read %s in %.1f s" % (" and ".join(gds_paths), time.time() - started),
      file=sys.stderr if mode == "digest" else sys.stdout)


# METHOD
# The comparison is hierarchical and exact. Every cell gets an id per layer for its flattened
# content (its own shapes as canonical polygons, and the id and transformation of each child
# placement that draws on the layer) from one table shared by both files, so equal ids mean equal
# flattened shapes whatever the cell names. Two cells cancel what they hold in common. Unmatched
# placements of same-named cells at one transformation are compared one level down, the rest are
# flattened, and what is left after cancelling the two sides is the difference. Shapes are
# compared as drawn, not merged, so a moved cell is found even where its wells and boundary merge
# with its neighbours'. Via cells draw nothing on these layers and drop out.
def contour(points):
    points = [(point.x, point.y) for point in points]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area > 0:
        points.reverse()
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def polygon_key(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return (0, box.left, box.bottom, box.right, box.top)
    holes = tuple(sorted(contour(polygon.each_point_hole(n)) for n in range(polygon.holes())))
    return (1, contour(polygon.each_point_hull()), holes)


def key_box(key):
    if key[0] == 0:
        return key[1:]
    xs = [x for x, y in key[1]]
    ys = [y for x, y in key[1]]
    return (min(xs), min(ys), max(xs), max(ys))


def layer_index(layout, layer):
    index = layout.find_layer(layer[0], layer[1])
    return -1 if index is None else index


def own_shapes(layout, cell_index, index):
    keys = Counter()
    polygons = {}
    if index >= 0:
        for shape in layout.cell(cell_index).shapes(index).each():
            if not shape.is_text():
                polygon = shape.polygon
                key = polygon_key(polygon)
                keys[key] += 1
                polygons[key] = polygon
    return keys, polygons


def placements(instance):
    transforms = instance.cell_inst.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]
    for trans in transforms:
        yield (trans.is_mirror(), trans.angle, trans.mag, trans.disp.x, trans.disp.y), trans


def cell_placements(layout, cell_index, wanted):
    found = []
    for instance in layout.cell(cell_index).each_inst():
        if instance.cell_index in wanted:
            for trans_key, trans in placements(instance):
                found.append((instance.cell_index, trans_key, trans))
    return found


def cell_ids(side, index, table):
    layout = layouts[side]
    ids = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == tops[side]:
            continue
        own = sorted(own_shapes(layout, cell_index, index)[0].elements())
        children = []
        count = len(own)
        for child_index, trans_key, trans in cell_placements(layout, cell_index, ids):
            children.append((ids[child_index], trans_key))
            count += counts[child_index]
        if own or children:
            ids[cell_index] = table.setdefault((tuple(own), tuple(sorted(children))), len(table))
            counts[cell_index] = count
    return ids, counts


def flattened(side, cell_index, index):
    if (side, cell_index, index) not in flat_cache:
        polygons = []
        iterator = layouts[side].begin_shapes(cell_index, index)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                polygons.append(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        flat_cache[(side, cell_index, index)] = polygons
    return flat_cache[(side, cell_index, index)]


def difference(layer, cells, children):
    indexes = [layer_index(layout, layer) for layout in layouts]
    extra = ([], [])
    own = [own_shapes(layouts[side], cells[side], indexes[side]) for side in range(2)]
    for side in range(2):
        for key in (own[side][0] - own[1 - side][0]).elements():
            extra[side].append(own[side][1][key])

    items = []
    for side in range(2):
        ids = analysis[layer][side][0]
        counter = Counter()
        where = {}
        for child_index, trans_key, trans in children[side]:
            if child_index in ids:
                counter[(ids[child_index], trans_key)] += 1
                where[(ids[child_index], trans_key)] = (child_index, trans)
        items.append((counter, where))
    unmatched = []
    for side in range(2):
        by_place = {}
        for item, number in (items[side][0] - items[1 - side][0]).items():
            child_index, trans = items[side][1][item]
            place = (layouts[side].cell(child_index).name, item[1])
            by_place.setdefault(place, []).extend([(child_index, trans)] * number)
        unmatched.append(by_place)

    for place in set(unmatched[0]) | set(unmatched[1]):
        pending = [unmatched[side].get(place, []) for side in range(2)]
        paired = min(len(pending[0]), len(pending[1]))
        for (reference_index, trans), (new_index, _) in zip(pending[0][:paired], pending[1][:paired]):
            inner = cell_difference(layer, (reference_index, new_index))
            for side in range(2):
                extra[side].extend(polygon.transformed(trans) for polygon in inner[side])
        for side in range(2):
            for child_index, trans in pending[side][paired:]:
                extra[side].extend(polygon.transformed(trans) for polygon in flattened(side, child_index, indexes[side]))
    return extra


def cell_difference(layer, cells):
    if (layer, cells) not in difference_cache:
        children = [cell_placements(layouts[side], cells[side], analysis[layer][side][0]) for side in range(2)]
        difference_cache[(layer, cells)] = difference(layer, cells, children)
    return difference_cache[(layer, cells)]


# DIGEST
# A layer's digest is its flat shape count and the sum, modulo a prime, of one term per flat shape:
# a hash of the shape's form, taken from its lowest-left point, times X to the power x and Y to the
# power y of that point. Moving a shape multiplies its term by a power of X and Y, so every cell's
# sum is formed once for each orientation used and placed with one multiplication. The digest thus
# depends on the flat shapes alone, not on the hierarchy, the order of shapes or the file's bytes.
MODULUS = (1 << 127) - 1
ORIENTATIONS = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
DIGEST_LINE = re.compile(r"^(\S+) (\d+)/(\d+) (\d+) ([0-9a-f]{32})$")


def hashed(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "big") % MODULUS


X_BASE = hashed("x")
Y_BASE = hashed("y")


def shape_term(polygon):
    key = polygon_key(polygon)
    if key[0] == 0:
        x, y = key[1], key[2]
        form = (0, key[3] - x, key[4] - y)
    else:
        x, y = key[1][0]
        form = (1,) + tuple(tuple((px - x, py - y) for px, py in contour) for contour in (key[1],) + key[2])
    return hashed(repr(form)) * pow(X_BASE, x, MODULUS) * pow(Y_BASE, y, MODULUS) % MODULUS


def layout_digest(layout, top_index, layers):
    indexes = [layer_index(layout, layer) for layer in layers]
    own = {}
    children = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        shapes = [[shape.polygon for shape in cell.shapes(index).each() if not shape.is_text()] if index >= 0 else []
                  for index in indexes]
        count = [len(polygons) for polygons in shapes]
        placed = []
        for instance in cell.each_inst():
            if instance.cell_index not in counts:
                continue
            for trans_key, trans in placements(instance):
                if not trans.is_ortho() or trans.is_mag():
                    raise ValueError("%s places %s at %s, which is not a right angle at unit scale"
                                     % (cell.name, layout.cell(instance.cell_index).name, trans))
                placed.append((instance.cell_index, trans.s_trans()))
                count = [mine + theirs for mine, theirs in zip(count, counts[instance.cell_index])]
        if any(count):
            own[cell_index] = shapes
            children[cell_index] = placed
            counts[cell_index] = count

    sums = {}

    def cell_sum(cell_index, code):
        if (cell_index, code) not in sums:
            orientation = ORIENTATIONS[code]
            total = [0] * len(layers)
            for position, polygons in enumerate(own[cell_index]):
                for polygon in polygons:
                    total[position] += shape_term(polygon.transformed(orientation))
            for child_index, trans in children[cell_index]:
                moved = orientation * trans
                factor = pow(X_BASE, moved.disp.x, MODULUS) * pow(Y_BASE, moved.disp.y, MODULUS) % MODULUS
                for position, value in enumerate(cell_sum(child_index, moved.rot)):
                    total[position] += factor * value
            sums[(cell_index, code)] = [value % MODULUS for value in total]
        return sums[(cell_index, code)]

    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top_index and cell.cell_index() in counts]
    if top_index not in counts:
        return {}, others
    return {layer: (count, value) for layer, count, value in zip(layers, counts[top_index], cell_sum(top_index, 0))
            if count}, others


METAL_NAMES = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
               67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 9: "Passiv"}


def layer_name(layer):
    return "%s %d/%d" % (NAMES.get(layer, METAL_NAMES.get(layer[0], "layer")), layer[0], layer[1])


def shape_count(count):
    return "%d %s" % (count, "shape" if count == 1 else "shapes")


if mode == "layers":
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    layers = sorted(layers)
    digests = []
    for side, layout in enumerate(layouts):
        try:
            found, others = layout_digest(layout, tops[side], layers)
        except (ValueError, RecursionError) as error:
            report(False, "digest", str(error))
            sys.exit(1)
        digests.append(found)
    differing = []
    for layer in layers:
        counts = [digest.get(layer, (0, 0))[0] for digest in digests]
        if digests[0].get(layer) == digests[1].get(layer):
            if counts[0]:
                print("equal %s: %s in each" % (layer_name(layer), shape_count(counts[0])))
            continue
        differing.append(layer)
        detail = "%d shapes in the reference, %d in the new file" % tuple(counts)
        if layer[0] in METAL_STACK:
            print("differs %s: %s" % (layer_name(layer), detail))
        else:
            report(False, layer_name(layer), detail + ", outside the metal stack")
    listed = ", ".join(layer_name(layer) for layer in differing) or "none"
    elapsed = time.time() - started
    if failed:
        print("FAIL mask-layers: layers outside the metal stack differ between %s and %s; differing: %s (%.1f s)"
              % (paths[0], paths[1], listed, elapsed))
        sys.exit(1)
    print("PASS mask-layers: %d of %d layers differ between %s and %s, all in the metal stack: %s (%.1f s)"
          % (len(differing), len(layers), paths[0], paths[1], listed, elapsed))
    sys.exit(0)

if mode != "compare":
    layout = layouts[0]
    layers = set(NAMES)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
    try:
        found, others = layout_digest(layout, tops[0], sorted(layers))
    except (ValueError, RecursionError) as error:
        report(False, "digest", str(error))
        sys.exit(1)
    for name in others:
        report(False, "top cell", "%s has base-layer shapes in a second top cell %s" % (gds_paths[0], name))
    elapsed = time.time() - started

if mode == "digest":
    for layer in REQUIRED:
        if layer not in found:
            report(False, layer_name(layer), "no drawn shapes in %s" % gds_paths[0])
    if failed:
        print("FAIL base-digest: no digest of %s (%.1f s)" % (gds_paths[0], elapsed), file=sys.stderr)
        sys.exit(1)
    print("top %s" % top_name)
    print("dbu %g" % dbu)
    for layer, (count, value) in sorted(found.items()):
        print("%s %d %032x" % (layer_name(layer), count, value))
    print("base-digest: %d layers of %s in %.1f s" % (len(found), gds_paths[0], elapsed), file=sys.stderr)
    sys.exit(0)

if mode == "check":
    expected = {}
    header = {}
    try:
        with open(paths[0]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report(False, "read " + paths[0], str(error))
        lines = []
    for line in lines:
        words = line.split()
        match = DIGEST_LINE.match(line)
        if not words or line.startswith("#"):
            continue
        if match:
            name, layer, datatype, count, value = match.groups()
            expected[(int(layer), int(datatype))] = (int(count), int(value, 16))
        elif len(words) == 2 and words[0] in ("top", "dbu"):
            header[words[0]] = words[1]
        else:
            report(False, "digest", "unparsed line '%s' in %s" % (line, paths[0]))
    if header.get("top") != top_name:
        report(False, "digest", "%s is for top cell %s, not %s" % (paths[0], header.get("top"), top_name))
    if header.get("dbu") != "%g" % dbu:
        report(False, "dbu", "%s um in the digest, %g um in %s" % (header.get("dbu"), dbu, gds_paths[0]))
    for layer in REQUIRED:
        if layer not in expected:
            report(False, layer_name(layer), "no line in %s" % paths[0])
    differing = 0
    for layer in sorted(set(expected) | set(found)):
        if layer not in found:
            detail = "%s in the digest, none in %s" % (shape_count(expected[layer][0]), gds_paths[0])
        elif layer not in expected:
            detail = "%s in %s, none in the digest" % (shape_count(found[layer][0]), gds_paths[0])
        elif found[layer][0] != expected[layer][0]:
            detail = "%s in the digest, %d in %s" % (shape_count(expected[layer][0]), found[layer][0], gds_paths[0])
        elif found[layer][1] != expected[layer][1]:
            detail = "%s in each, but their content differs" % shape_count(found[layer][0])
        else:
            report(True, layer_name(layer), "%s in each" % shape_count(found[layer][0]))
            continue
        differing += 1
        report(False, layer_name(layer), detail)
    compared = len(set(expected) | set(found))
    if failed:
        print("FAIL base-digest: %d of %d layers differ between %s and %s (%.1f s)"
              % (differing, compared, paths[0], gds_paths[0], time.time() - started))
        sys.exit(1)
    print("PASS base-digest: %d layers of %s equal to %s (%.1f s)" % (compared, gds_paths[0], paths[0], time.time() - started))
    sys.exit(0)


# LAYERS OF BOTH FILES
layers = set(NAMES)
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
layers = sorted(layers)

table = {}
analysis = {layer: [cell_ids(side, layer_index(layouts[side], layer), table) for side in range(2)] for layer in layers}
flat_cache = {}
difference_cache = {}

# TOP CELL PLACEMENTS
# Each child also gets an id for its content on all layers together. Placements in the top cell
# that are equal under it are equal on every layer and are set aside once, because the top cell
# holds about 240,000 placements of cells with base layers and is slow to go through per layer.
combined = {}
top_children = []
top_counts = []
keyed = []
for side, layout in enumerate(layouts):
    content = {}
    for layer in layers:
        for cell_index, cell_id in analysis[layer][side][0].items():
            content.setdefault(cell_index, {})[layer] = cell_id
    ids = {cell_index: combined.setdefault(tuple(sorted(by_layer.items())), len(combined))
           for cell_index, by_layer in content.items()}
    found = []
    for child_index in layout.cell(tops[side]).each_child_cell():
        if child_index not in ids:
            continue
        for parent in layout.cell(child_index).each_parent_inst():
            if parent.parent_cell_index() == tops[side]:
                for trans_key, trans in placements(parent.child_inst()):
                    found.append((child_index, trans_key, trans))
    top_children.append(found)
    top_counts.append(Counter(child_index for child_index, trans_key, trans in found))
    keyed.append([(ids[child_index], trans_key) for child_index, trans_key, trans in found])

common = Counter(keyed[0]) & Counter(keyed[1])
top_unmatched = []
for side in range(2):
    left = common.copy()
    kept = []
    for key, placement in zip(keyed[side], top_children[side]):
        if left[key] > 0:
            left[key] -= 1
        else:
            kept.append(placement)
    top_unmatched.append(kept)

# OTHER TOP CELLS
for side, layout in enumerate(layouts):
    for cell in layout.top_cells():
        if cell.name != top_name and any(cell.cell_index() in analysis[layer][side][0] for layer in layers):
            report(False, "top cell", "%s has base-layer shapes in a second top cell %s" % (paths[side], cell.name))

# COMPARE
compared = 0
differing = 0
for layer in layers:
    name = "%s %d/%d" % (NAMES.get(layer, "layer"), layer[0], layer[1])
    totals = []
    for side, layout in enumerate(layouts):
        counts = analysis[layer][side][1]
        own = sum(own_shapes(layout, tops[side], layer_index(layout, layer))[0].values())
        totals.append(own + sum(counts.get(child_index, 0) * number for child_index, number in top_counts[side].items()))

    if totals == [0, 0]:
        if layer in REQUIRED:
            report(False, name, "no drawn shapes in either file")
        elif layer in NAMES:
            report(True, name, "no drawn shapes in either file")
        continue
    compared += 1
    if totals[0] == 0 and layer in REQUIRED:
        differing += 1
        report(False, name, "no drawn shapes in the reference, %d in the new file" % totals[1])
        continue
    if totals[1] == 0:
        differing += 1
        report(False, name, "no drawn shapes in the new file, %d in the reference" % totals[0])
        continue

    extra = difference(layer, tops, top_unmatched)
    keys = [Counter(polygon_key(polygon) for polygon in extra[side]) for side in range(2)]
    only_reference = keys[0] - keys[1]
    only_new = keys[1] - keys[0]
    if not only_reference and not only_new:
        report(True, name, "%d shapes in each file" % totals[0])
        continue
    differing += 1
    boxes = sorted(key_box(key) for key in list(only_reference) + list(only_new))
    shown = ", ".join("(%.3f, %.3f; %.3f, %.3f)" % tuple(coordinate * dbu for coordinate in box)
                      for box in boxes[:SHOWN])
    count = sum(only_reference.values()) + sum(only_new.values())
    report(False, name, "%d %s (%d only in the reference, %d only in the new file), first at %s um"
           % (count, "shape differs" if count == 1 else "shapes differ", sum(only_reference.values()),
              sum(only_new.values()), shown))

elapsed = time.time() - started
if failed:
    detail = "%d of %d layers differ" % (differing, compared)
    if len(failed) > differing:
        detail += ", and a second top cell holds base-layer shapes"
    print("FAIL base-layers: %s between %s and %s (%.1f s)" % (detail, paths[0], paths[1], elapsed))
    sys.exit(1)
print("PASS base-layers: %d layers equal in %s and %s (%.1f s)" % (compared, paths[0], paths[1], elapsed))
