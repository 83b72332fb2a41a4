import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", required=True)
parser.add_argument("--offset", type=float, required=True)     # first reserved track, um
parser.add_argument("--period", type=float, required=True)     # between reserved tracks, um
parser.add_argument("--half-band", type=float, required=True)  # cut on each side of a track, um
parser.add_argument("--rule-width", type=float, required=True) # DESIGNRULEWIDTH of the cut obstruction, um
args = parser.parse_args()

with open(args.source) as source:
    lines = source.read().split("\n")

# DATABASE UNITS
units = None
for line in lines:
    match = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
    if match:
        units = int(match.group(1))
if units is None:
    raise SystemExit("lef_reserved: no DATABASE MICRONS in " + args.source)
offset = round(args.offset * units)
period = round(args.period * units)
half_band = round(args.half_band * units)
if not 0 < 2 * half_band < period:
    raise SystemExit("lef_reserved: band of %g um does not fit the %g um period" % (2 * args.half_band, args.period))


def microns(value):
    return "%.10g" % (value / units)


# Splits the span from low to high at every band, keeping the parts between bands.
def carve(low, high):
    pieces = []
    track = offset + ((low - half_band - offset) // period) * period
    while track - half_band < high:
        if track - half_band > low:
            pieces.append((low, min(track - half_band, high)))
        low = max(low, track + half_band)
        track += period
    if low < high:
        pieces.append((low, high))
    return pieces


# OBSTRUCTIONS
# Only RECT geometry is rewritten, so any other statement on the reserved layer stops the run. The
# pieces between the bands are up to a micron wide, and a router that took their own width would
# apply the kit's wide-metal spacing to them and find the tracks blocked. DESIGNRULEWIDTH makes it
# take the minimum width. That is safe, because every real shape under the obstruction keeps the
# spacing of its own width from a minimum-width wire on a reserved track.
output = []
in_obs = False
layer = None
rects_read = 0
rects_written = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
        layer = None
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
        if layer == args.layer:
            if words[2:] != [";"]:
                raise SystemExit("lef_reserved: unexpected %s statement: %s" % (args.layer, line.strip()))
            output.append("%sLAYER %s DESIGNRULEWIDTH %s ;" % (line[:len(line) - len(line.lstrip())], layer,
                                                             microns(round(args.rule_width * units))))
            continue
    elif in_obs and layer == args.layer and words:
        match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
        if not match:
            raise SystemExit("lef_reserved: cannot carve %s statement: %s" % (args.layer, line.strip()))
        x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
        indent = line[:len(line) - len(line.lstrip())]
        rects_read += 1
        for low, high in carve(y0, y1):
            output.append("%sRECT  %s %s %s %s ;" % (indent, microns(x0), microns(low), microns(x1), microns(high)))
            rects_written += 1
        continue
    output.append(line)
if rects_read == 0:
    raise SystemExit("lef_reserved: no %s obstruction in %s" % (args.layer, args.source))

with open(args.target, "w") as target:
    target.write("\n".join(output))
print("lef_reserved: %d %s obstructions cut into %d, %g um kept open on each side of every reserved track,"
      " design rule width %g um" % (rects_read, args.layer, rects_written, half_band / units, args.rule_width))
