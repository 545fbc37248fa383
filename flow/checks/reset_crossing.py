#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STUB = "nlec_port"


def values(text):
    """The numbers of an SDF value list such as (0.1::0.2) (0.3::0.4), or None for an empty triple."""
    return [[None if v == "" else float(v) for v in triple.split(":")] for triple in re.findall(r"\(([^()]*)\)", text)]


def merge(a, b):
    return [[x if y is None else y if x is None else max(x, y) for x, y in zip(p, q)] for p, q in zip(a, b)]


def text_of(triples):
    return " ".join("(" + ":".join("" if v is None else "%.4f" % v for v in triple) + ")" for triple in triples)


def zero(triples):
    return all(v in (None, 0.0) for triple in triples for v in triple)


def prepare(source, target):
    lines = open(source).read().split("\n")
    counts = collections.Counter()
    cond_only = collections.Counter()
    stub_cells = 0
    out = []
    index = 0
    # Header up to the first cell.
    while index < len(lines) and lines[index].strip() != "(CELL":
        out.append(lines[index])
        index += 1
    while index < len(lines):
        if lines[index].strip() != "(CELL":
            out.append(lines[index])
            index += 1
            continue
        # One cell: its lines up to the matching parenthesis.
        depth = 0
        block = []
        while True:
            line = lines[index]
            block.append(line)
            depth += line.count("(") - line.count(")")
            index += 1
            if depth == 0:
                break
        body = "\n".join(block)
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', body).group(1)
        counts["cells"] += 1
        if celltype == STUB:
            stub_cells += 1
            counts["iopath_stub"] += body.count("(IOPATH")
            counts["timingcheck"] += len(re.findall(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD) ", body))
            continue
        plain = collections.OrderedDict()
        conditional = collections.OrderedDict()
        kept = []
        position = 0
        while position < len(block):
            line = block[position]
            stripped = line.strip()
            if stripped.startswith("(TIMINGCHECK"):
                depth = line.count("(") - line.count(")")
                while depth > 0:
                    position += 1
                    depth += block[position].count("(") - block[position].count(")")
                    if re.match(r"\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD) ", block[position]):
                        counts["timingcheck"] += 1
                position += 1
                continue
            if stripped.startswith("(COND "):
                path = block[position + 1].strip()
                match = re.match(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (.*)\)\)$", path)
                key = (match.group(1), re.sub(r"\[\d+\]$", "", match.group(2)))
                conditional[key] = merge(conditional[key], values(match.group(3))) if key in conditional \
                    else values(match.group(3))
                counts["cond"] += 1
                position += 2
                continue
            match = re.match(r"(\s*)\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (.*)\)$", line)
            if match:
                # A bit of a vector output (the score tables' A_DOUT) joins the path of the whole vector.
                key = (match.group(2), re.sub(r"\[\d+\]$", "", match.group(3)))
                if key[1] != match.group(3):
                    counts["iopath_bits_merged"] += 1
                if key in plain:
                    plain[key][1] = merge(plain[key][1], values(match.group(4)))
                else:
                    plain[key] = [match.group(1), values(match.group(4))]
                    kept.append(("iopath", key))
                position += 1
                continue
            match = re.match(r"(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)$", line)
            if match:
                ends = (match.group(2), match.group(3))
                triples = values(match.group(4))
                if zero(triples):
                    counts["interconnect_zero"] += 1
                elif any("." not in end and "[" in end for end in ends):
                    counts["interconnect_port_bit"] += 1
                elif any(re.match(r"u_port\d\.", end) for end in ends):
                    counts["interconnect_stub"] += 1
                else:
                    counts["interconnect"] += 1
                    kept.append(("line", line))
                position += 1
                continue
            kept.append(("line", line))
            position += 1
        # A path that has only conditional arcs keeps the worst of them, so that it is not left without delay.
        for key, triples in conditional.items():
            if key not in plain:
                cond_only[celltype] += 1
                plain[key] = ["    ", triples]
                kept.insert(next(i for i, item in enumerate(kept) if item == ("line", "   (ABSOLUTE")) + 1,
                            ("iopath", key))
        for kind, item in kept:
            if kind == "line":
                out.append(item)
            else:
                indent, triples = plain[item]
                out.append("%s(IOPATH %s %s %s)" % (indent, item[0], item[1], text_of(triples)))
                counts["iopath"] += 1
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return counts, cond_only, stub_cells


def report(counts, cond_only, stub_cells):
    lines = [
        "annotated: %d IOPATH, %d INTERCONNECT (the cells' arcs and the wires with a delay)"
        % (counts["iopath"], counts["interconnect"]),
        "not annotated: %d COND IOPATH (Icarus takes no COND; every such path also has its unconditional arc, "
        "which is annotated)" % counts["cond"],
        "not annotated: %d timing checks (Icarus applies none: no setup, hold, recovery or width violation, and "
        "no metastability, is simulated)" % counts["timingcheck"],
        "not annotated: %d IOPATH of %d partition stubs (%s, no delays of its own)"
        % (counts["iopath_stub"], stub_cells, STUB),
        "not annotated: %d INTERCONNECT to the partition stubs' pins, %d to bits of the top's vector ports "
        "(Icarus finds no net for them)" % (counts["interconnect_stub"], counts["interconnect_port_bit"]),
        "left out: %d INTERCONNECT of zero delay" % counts["interconnect_zero"],
    ]
    if counts["iopath_bits_merged"]:
        lines.append("merged: %d IOPATH to bits of a vector output into one path of the vector (score tables)"
                     % counts["iopath_bits_merged"])
    for celltype, count in sorted(cond_only.items()):
        lines.append("conditional only: %d paths of %s take the worst of their COND arcs" % (count, celltype))
    return lines


def spans(chosen, every):
    """The chosen offsets as runs of neighbours among all offsets, such as 0.790-1.020, 2.250."""
    order = sorted(every)
    chosen = set(chosen)
    runs = []
    start = previous = None
    for offset in order:
        if offset in chosen:
            if start is None:
                start = offset
            previous = offset
        elif start is not None:
            runs.append((start, previous))
            start = None
    if start is not None:
        runs.append((start, previous))
    text = ", ".join("%.3f" % a if a == b else "%.3f-%.3f" % (a, b) for a, b in runs)
    return text if len(runs) <= 6 else "%s and %d more runs" % (", ".join(text.split(", ")[:6]), len(runs) - 6)


def verdict(args):
    final = args.design.endswith(".odb")
    out = ["netlist: %s (%s)" % (args.design, "the top's final database, with the extracted parasitics of each corner"
                                 if final else "the synthesized top, since no final database exists: ideal clocks, "
                                 "no wire delays")]
    passed = failed = 0
    for folder in args.corner:
        name = os.path.basename(folder.rstrip("/"))
        out.append("corner %s" % name)
        session = open(os.path.join(folder, "sdf.log")).read()
        for line in session.splitlines():
            if re.match(r"(design|parasitics|corner|clocks|renamed) ", line):
                out.append("  " + line)
        out.extend("  sdf: " + line for line in open(os.path.join(folder, "sdf_report.txt")).read().splitlines())
        text = open(os.path.join(folder, "simulation.log")).read()
        problems = []
        sdf_messages = [line for line in text.splitlines()
                        if line.startswith("SDF ") or line.startswith("Error: Could not find net")]
        if sdf_messages:
            problems.append("%d SDF messages from Icarus, the first: %s" % (len(sdf_messages), sdf_messages[0]))
        delay = re.search(r"^fclk to hreadyout at the pins: (-?[0-9.]+) ns", text, re.M)
        if not delay or float(delay.group(1)) <= 0.0:
            problems.append("no delay from fclk to hreadyout, so the SDF did not take effect")
        for line in text.splitlines():
            if re.match(r"(partitions|fclk to|offsets|refined|first service|the slave did not|unknown response)", line):
                out.append("  " + line)
        trials = re.findall(r"^trial +(-?[0-9.]+) ns (PASS|FAIL) (.*)$", text, re.M)
        kinds = collections.Counter()
        for offset, result, message in trials:
            if result == "FAIL":
                out.append("  FAIL %6s ns before edge n+1: %s" % (offset, message))
            kinds[(result, re.sub(r"\b[0-9a-fxz]{8}\b", "<data>", message))] += 1
        for (result, kind), count in sorted(kinds.items(), key=lambda item: (item[0][0] == "PASS", -item[1])):
            offsets = [float(o) for o, r, m in trials if (r, re.sub(r"\b[0-9a-fxz]{8}\b", "<data>", m)) == (result, kind)]
            out.append("  %4d offsets %s (%s ns): %s" % (count, result, spans(offsets, [float(o) for o, _, _ in trials]),
                                                         kind))
        last = text.strip().splitlines()[-1] if text.strip() else ""
        tally = re.match(r"^(\d+) passed, (\d+) failed$", last)
        if not tally:
            problems.append("the simulation gave no verdict (last line: %s)" % last)
        elif not trials:
            problems.append("no trial ran")
        for problem in problems:
            out.append("  FAIL %s" % problem)
        if tally and int(tally.group(2)) == 0 and not problems:
            passed += 1
            out.append("%s: PASS, %s offsets" % (name, tally.group(1)))
        else:
            failed += 1
            counted = "%s of %d offsets failed" % (tally.group(2), int(tally.group(1)) + int(tally.group(2))) \
                if tally else "no verdict"
            out.append("%s: FAIL, %s%s" % (name, counted, ", and %d other problems" % len(problems) if problems else ""))
    out.append("%d passed, %d failed" % (passed, failed))
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Judge the reset crossing simulations of the top's netlist with its delays.")
    sub = parser.add_subparsers(dest="command", required=True)
    sdf = sub.add_parser("sdf")
    sdf.add_argument("source")
    sdf.add_argument("target")
    sdf.add_argument("--report", required=True)
    judge = sub.add_parser("verdict")
    judge.add_argument("--design", required=True)
    judge.add_argument("--corner", action="append", required=True, help="a corner's folder, named after it")
    args = parser.parse_args()
    if args.command == "sdf":
        counts, cond_only, stub_cells = prepare(args.source, args.target)
        lines = report(counts, cond_only, stub_cells)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    else:
        verdict(args)


if __name__ == "__main__":
    sys.exit(main())
