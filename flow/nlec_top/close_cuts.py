"""Via cuts of different nets that the kit's layout extraction joins.

The kit's extraction reads each via cut layer from Via1 to Via4 grown by 110 nm on every side and shrunk back
(its Magic GDS input rules), which joins the cuts of a via array into one contact. Two cuts of different nets at
the cut spacing rule's minimum of 220 nm are joined in the same way, and the extracted netlist then shorts their
nets, although the layout keeps every rule. This lists every such pair in a DEF, the power grid's via arrays
included.

    close_cuts.py DESIGN.def TECH.lef

prints one line a pair: cut layer, the two cuts' centres in um, and the two nets. Exit 0 with or without pairs;
exit 2 on a file that can't be read or a via that neither file defines.
"""

import re
import sys
from collections import defaultdict

CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")
# Two cuts are joined when the gap between them is at most twice the extraction's growth.
JOIN_GAP_NM = 220


def fail(message):
    print(f"close_cuts: {message}", file=sys.stderr)
    sys.exit(2)


def lef_vias(path, dbu):
    """Cut rectangles of each fixed via in the technology LEF, in DEF units about the via's origin."""
    vias = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer in CUT_LAYERS:
                x1, y1, x2, y2 = (round(float(v) * dbu) for v in words[1:5])
                vias[name].append((layer, x1, y1, x2, y2))
    return vias


def def_vias(text):
    """Cut rectangles of each via that the DEF's VIAS section generates from a via rule."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in re.findall(r"-\s+(\S+)([^;]*);", section.group(1)):
        name, body = entry
        fields = dict(re.findall(r"\+\s+(\w+)\s+([^+]*)", body))
        if "CUTSIZE" not in fields:
            fail(f"via {name} in the DEF has no CUTSIZE")
        width, height = (int(v) for v in fields["CUTSIZE"].split())
        layer = fields["LAYERS"].split()[1]
        space_x, space_y = (int(v) for v in fields.get("CUTSPACING", "0 0").split())
        rows, cols = (int(v) for v in fields.get("ROWCOL", "1 1").split())
        origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", "0 0").split())
        total_x = cols * width + (cols - 1) * space_x
        total_y = rows * height + (rows - 1) * space_y
        cuts = []
        if layer in CUT_LAYERS:
            for row in range(rows):
                for col in range(cols):
                    x1 = origin_x - total_x // 2 + col * (width + space_x)
                    y1 = origin_y - total_y // 2 + row * (height + space_y)
                    cuts.append((layer, x1, y1, x1 + width, y1 + height))
        vias[name] = cuts
    return vias


def placed_vias(text, vias):
    """Every via placed in the NETS and SPECIALNETS sections: (net, via name, x, y)."""
    placed = []
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name}\s+\d+\s*;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            continue
        for statement in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            net = head.group(1)
            last = (None, None)
            for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\b[A-Za-z_]\w*\b)", statement):
                if token.group(1) is not None:
                    x = last[0] if token.group(1) == "*" else int(token.group(1))
                    y = last[1] if token.group(2) == "*" else int(token.group(2))
                    last = (x, y)
                elif token.group(3) in vias and last[0] is not None:
                    placed.append((net, token.group(3), last[0], last[1]))
    return placed


def main():
    if len(sys.argv) != 3:
        fail("usage: close_cuts.py DESIGN.def TECH.lef")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"the DEF can't be read: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail("the DEF gives no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    try:
        vias = lef_vias(sys.argv[2], dbu)
    except OSError as error:
        fail(f"the LEF can't be read: {error}")
    vias.update(def_vias(text))
    if not vias:
        fail("no via is defined")
    placed = placed_vias(text, vias)
    if not placed:
        fail("the DEF places no via")

    join = JOIN_GAP_NM * dbu // 1000
    bucket = 2000 * dbu // 1000
    cells = defaultdict(list)
    for net, name, x, y in placed:
        for layer, x1, y1, x2, y2 in vias[name]:
            cut = (layer, x + x1, y + y1, x + x2, y + y2, net)
            cells[(layer, (x + x1) // bucket, (y + y1) // bucket)].append(cut)

    pairs = set()
    for (layer, bx, by), cuts in cells.items():
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.extend(cells.get((layer, bx + dx, by + dy), ()))
        for a in cuts:
            for b in near:
                if a[5] == b[5]:
                    continue
                gap_x = max(a[1] - b[3], b[1] - a[3], 0)
                gap_y = max(a[2] - b[4], b[2] - a[4], 0)
                if gap_x <= join and gap_y <= join:
                    pairs.add(tuple(sorted((a, b))))
    for a, b in sorted(pairs):
        print(f"{a[0]} {(a[1] + a[3]) / 2 / dbu:.3f} {(a[2] + a[4]) / 2 / dbu:.3f} "
              f"{(b[1] + b[3]) / 2 / dbu:.3f} {(b[2] + b[4]) / 2 / dbu:.3f} {a[5]} {b[5]}")


if __name__ == "__main__":
    main()
