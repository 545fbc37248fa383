#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TM2.bR
RULE = "TM2.bR"
TOPMETAL2 = (134, 0)                      # drawing
INDUCTOR = (27, 0)                        # IND, where the rule does not apply
WIDE = 5.0                                # um, a line is wide above this
RUN = 50.0                                # um, parallel run above this
SPACE = 5.0                               # um, least spacing
# Facing runs up to this far apart are measured, so that the report shows the closest pair even when it passes.
REACH = 100.0                             # um

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()


def cannot_run(reason):
    print("%s NOT RUN, %s" % (RULE, reason))
    sys.exit(2)


# LAYOUT
if not os.path.isfile(args.gds):
    cannot_run("no GDS file %s" % args.gds)
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot_run("%s does not read: %s" % (args.gds, error))
top = layout.cell(args.top)
if top is None:
    cannot_run("no cell %s in %s" % (args.top, args.gds))
dbu = layout.dbu


def shapes(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# TOPMETAL2 SHAPES
drawn = shapes(TOPMETAL2)
shape_count = drawn.count()
if shape_count == 0:
    cannot_run("no shapes on TopMetal2 %d/%d in %s" % (TOPMETAL2 + (args.top,)))
merged = drawn.merged()

# Sizing down by half the width and back up keeps the lines wider than WIDE. A line of exactly WIDE vanishes.
half = int(round(WIDE / 2 / dbu))
wide = (merged - shapes(INDUCTOR)).sized(-half).sized(half)


# FACING RUNS
# The spaces are measured on the merged layer, and a pair is kept where one of its edges lies on a wide line. The
# kit's deck measures the layer against its own wide part with shielding on, which never reports a pair of two
# wide lines, and power straps are exactly that case.
wide_edges = wide.edges()


def facing(distance):
    pairs = merged.space_check(int(round(distance / dbu)), False, db.Region.Euclidian, None,
                               int(round(RUN / dbu)) + 1, None)
    kept = [pair for pair in pairs.each()
            if not (db.Edges(pair.first) & wide_edges).is_empty()
            or not (db.Edges(pair.second) & wide_edges).is_empty()]
    return sorted(kept, key=lambda pair: (pair.bbox().left, pair.bbox().bottom))


def run_length(pair):
    first, second = pair.first, pair.second
    length = first.length()
    if length == 0:
        return 0.0
    direction = first.d()
    ends = [((point - first.p1).sprod(direction)) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends))) * dbu


runs = facing(REACH)
violations = facing(SPACE)

# REPORT
print("rule          %s, space %.3f um where a line is wider than %.3f um and runs over %.3f um" % (
    RULE, SPACE, WIDE, RUN))
print("layout        %s, cell %s, layer %d/%d" % ((args.gds, args.top) + TOPMETAL2))
print("shapes        %d" % shape_count)
print("lines         %d merged, %d wide" % (merged.count(), wide.count()))
print("runs checked  %d facing runs within %.1f um" % (len(runs), REACH))
if runs:
    closest = min(runs, key=lambda pair: pair.distance())
    center = closest.bbox().center()
    print("smallest      %.3f um at (%.3f, %.3f), run %.3f um" % (
        closest.distance() * dbu, center.x * dbu, center.y * dbu, run_length(closest)))
else:
    print("smallest      none, no wide lines face each other")
print("violations    %d" % len(violations))
for pair in violations:
    box = pair.bbox()
    print("  spacing %.3f um, run %.3f um, box (%.3f, %.3f) (%.3f, %.3f)" % (
        pair.distance() * dbu, run_length(pair), box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
print("%s %s" % (RULE, "FAIL" if violations else "PASS"))
sys.exit(1 if violations else 0)
