#!/usr/bin/env python3
"""Judge the report of the strict antenna deck (flow/antenna.mk) on a GDS.

The deck is the kit's antenna deck with one change: a driver or a diode protects a gate only from the metal that
joins it, so metal counts toward a gate's ratio at every layer below the one where a diffusion first joins the net.
Each item is a gate with the ratio of each metal and via layer; Ant.b and Ant.d items carry the sum up to the layer
named. A gate is reported once, at the first layer where its sum is over the limit. Ant.b (metal, limit 200) items
up to 220 stand, as the customer's measurement allows; every other item fails.

Exit status: 0 no item fails, 1 an item fails, 2 the report could not be read or was not written.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_LIMIT = 200.0
METAL_STANDS = 220.0


def bbox(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--log", help="the deck's log, which must end without an error")
    args = parser.parse_args()
    if args.log:
        try:
            log = open(args.log).read()
        except OSError as error:
            print(f"antenna: cannot read the deck's log: {error}")
            return 2
        if "ERROR" in log or "Error" in log:
            print("antenna: the deck's log holds an error")
            return 2
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna: cannot read the report: {error}")
        return 2
    categories = [c.findtext("name").strip("'") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        print("antenna: the report has no Ant.b category; the deck did not run to its end")
        return 2
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"polygon: \((.*)\)$", text)
            if match:
                polygon = match.group(1)
                continue
            match = re.match(r"\[#(\w+)_ratio\] float: (\S+)$", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            if re.match(r"\[#\w+\] float: ", text):
                continue
            print(f"antenna: unread value in a {category} item: {text}")
            return 2
        if polygon is None:
            print(f"antenna: a {category} item has no polygon")
            return 2
        key = (cell, polygon)
        entry = gates.setdefault(key, {"categories": [], "ratios": ratios})
        entry["categories"].append(category)
    failed = 0
    stands = 0
    lines = []
    for (cell, polygon), entry in sorted(gates.items()):
        ratios = entry["ratios"]
        x0, y0, x1, y1 = bbox(polygon)
        where = f"{cell} gate at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) um, {((x1 - x0) * (y1 - y0)):.3f} um2 box"
        worst = None
        total = 0.0
        for short, name in zip(METALS, METAL_NAMES):
            total += ratios.get(short, 0.0)
            if total >= METAL_LIMIT and worst is None:
                worst = (name, total)
        metal_total = total
        others = [c for c in entry["categories"] if not c.startswith("Ant.b_")]
        if others:
            failed += 1
            lines.append(f"FAIL   {where}: {', '.join(sorted(set(others)))}")
        if worst is not None:
            first_name, first_ratio = worst
            verdict = "stands" if metal_total <= METAL_STANDS else "FAIL  "
            if metal_total <= METAL_STANDS:
                stands += 1
            else:
                failed += 1
            lines.append(f"{verdict} {where}: {first_ratio:.0f} on {first_name}, {metal_total:.0f} up to TopMetal2, "
                         f"against {METAL_LIMIT:.0f}")
        elif not others:
            failed += 1
            lines.append(f"FAIL   {where}: reported in {', '.join(entry['categories'])}, metal sum {metal_total:.0f}")
    for line in lines:
        print(line)
    print(f"gates reported  {len(gates)}")
    print(f"stand (<= {METAL_STANDS:.0f}) {stands}")
    print(f"fail            {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
