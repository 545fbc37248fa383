#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# Flat timing judges setup at the slow corner only, and hold at both.
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
COLUMNS = (("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold"))
CORNER_TEXT = {"setup": "at slow", "hold": "at slow and fast"}
TOLERANCE = 0.0015                      # ns, three decimals in the report

NUMBER = r"-?\d+\.\d+"

# REPORT LINES
TITLE = re.compile(r"flat timing, mode (\S+), corner (\S+)$")
HEAD = [
    re.compile(r"(top|port) (netlist|parasitics)\s+\S.*$"),
    re.compile(r"clocks\s+\S.*$"),
    re.compile(r"liberty\s+\S+\.lib$"),
    re.compile(r"Found \d+ (partially )?unannotated drivers\.$"),
    re.compile(r"(top|partition) drivers without full parasitics: \d+$"),
    re.compile(r"  +\S.*$"),
    re.compile(r"(setup|hold)_(wns|tns)_ns\s+%s( \(not judged at this corner\))?$" % NUMBER),
]
HEAD_END = re.compile(r"hold_tns_ns\s+%s$" % NUMBER)
PATHS = [
    re.compile(r"$"),
    re.compile(r"(min|max)_delay/(hold|setup) group \S.*$"),
    re.compile(r"\s+Required\s+Actual$"),
    re.compile(r"Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"-+$"),
    re.compile(r"\S+( \([^)]*\))?\s+%s\s+%s\s+%s \((MET|VIOLATED)\)$" % (NUMBER, NUMBER, NUMBER)),
    re.compile(r"No paths found\.$"),
]
TOP_ARRIVAL = re.compile(r"top registers mean clock arrival (%s) ns$" % NUMBER)
PARTITION_ARRIVAL = re.compile(r"(\S+) mean clock arrival (%s) ns, (%s) ns from the top's registers$"
                               % (NUMBER, NUMBER))
PORT_HEADER = re.compile(r"partition\s+port\s+check\s+budget\s+used\s+margin$")
PORT_TIMED = re.compile(r"(\S+)\s+(\S+)\s+(setup|hold)\s+(%s)\s+(%s)\s+(%s)$" % (NUMBER, NUMBER, NUMBER))
PORT_UNTIMED = re.compile(r"(\S+)\s+(\S+)\s+(setup|hold)\s+(%s)\s+-\s+untimed$" % NUMBER)
GROUP_HEADER = re.compile(r"partition\s+group\s+check\s+ports\s+budget\s+used\s+margin\s+worst$")
GROUP_TIMED = re.compile(r"(\S+)\s+(\S+)\s+(setup|hold)\s+(\d+)\s+%s\s+%s\s+%s\s+\S+$" % (NUMBER, NUMBER, NUMBER))
GROUP_UNTIMED = re.compile(r"(\S+)\s+(\S+)\s+(setup|hold)\s+(\d+)\s+-\s+-\s+-\s+no constrained path$")
MISS = re.compile(r"MISS: \S.*$")
VERDICT = re.compile(r"flat (\S+) (\S+): (\d+) misses$")
BIT = re.compile(r"(\w+)\[(\d+)\]$")


class Failure(Exception):
    pass


def parse_report(path, mode, corner):
    if not os.path.isfile(path):
        raise Failure("no report %s" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    name = os.path.basename(path)

    def fail(line_number, text):
        raise Failure("%s line %d: %s" % (name, line_number, text))

    report = {"ports": {}, "order": [], "counts": {}, "arrivals": {}, "top": None, "misses": 0, "verdict": None}
    section = "title"
    for line_number, line in enumerate(lines, 1):
        if report["verdict"] is not None:
            fail(line_number, "text after the verdict line: %r" % line)

        if section == "title":
            match = TITLE.match(line)
            if not match:
                fail(line_number, "not a flat timing report: %r" % line)
            if match.groups() != (mode, corner):
                fail(line_number, "report of mode %s, corner %s, expected %s, %s" % (match.groups() + (mode, corner)))
            section = "head"

        elif section == "head":
            if HEAD_END.match(line):
                section = "paths"
            elif not any(pattern.match(line) for pattern in HEAD):
                fail(line_number, "not understood in the report head: %r" % line)

        elif section == "paths":
            match = TOP_ARRIVAL.match(line)
            if match:
                report["top"] = float(match.group(1))
                section = "clock"
            elif not any(pattern.match(line) for pattern in PATHS):
                fail(line_number, "not understood among the worst paths: %r" % line)

        elif section == "clock":
            match = PARTITION_ARRIVAL.match(line)
            if match:
                report["arrivals"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif PORT_HEADER.match(line):
                section = "ports"
            elif line != "":
                fail(line_number, "not understood among the clock arrivals: %r" % line)

        elif section == "ports":
            if line == "":
                section = "between"
                continue
            timed = PORT_TIMED.match(line)
            untimed = PORT_UNTIMED.match(line)
            if timed:
                partition, port, check = timed.group(1, 2, 3)
                budget, used, margin = (float(value) for value in timed.group(4, 5, 6))
                expected = budget - used if check == "setup" else used - budget
                if abs(expected - margin) > TOLERANCE:
                    fail(line_number, "margin %.3f does not follow from budget %.3f and used %.3f"
                         % (margin, budget, used))
            elif untimed:
                partition, port, check = untimed.group(1, 2, 3)
                budget, used, margin = float(untimed.group(4)), None, None
            else:
                fail(line_number, "not understood as a port line: %r" % line)
            if check not in CHECKS[corner]:
                fail(line_number, "%s check at the %s corner" % (check, corner))
            key = (partition, port, check)
            if key in report["ports"]:
                fail(line_number, "%s %s %s is listed twice" % key)
            report["ports"][key] = (budget, used, margin)
            if port not in report["order"]:
                report["order"].append(port)

        elif section == "between":
            if GROUP_HEADER.match(line):
                section = "groups"
            elif line != "":
                fail(line_number, "expected the group summary: %r" % line)

        elif section == "groups":
            if line == "":
                section = "verdict"
                continue
            match = GROUP_TIMED.match(line) or GROUP_UNTIMED.match(line)
            if not match:
                fail(line_number, "not understood as a group line: %r" % line)
            partition, check, count = match.group(1), match.group(3), int(match.group(4))
            report["counts"][(partition, check)] = report["counts"].get((partition, check), 0) + count

        elif section == "verdict":
            match = VERDICT.match(line)
            if MISS.match(line):
                report["misses"] += 1
            elif match:
                if match.group(1, 2) != (mode, corner):
                    fail(line_number, "verdict of another run: %r" % line)
                if int(match.group(3)) != report["misses"]:
                    fail(line_number, "verdict counts %s misses, the report lists %d"
                         % (match.group(3), report["misses"]))
                report["verdict"] = int(match.group(3))
            elif line != "":
                fail(line_number, "not understood in the verdict: %r" % line)

    if report["verdict"] is None:
        raise Failure("%s ends in its %s section, before the verdict line" % (name, section))
    if not report["ports"]:
        raise Failure("%s lists no port" % name)

    # Every port that a group counts must have its line.
    listed = {}
    for partition, port, check in report["ports"]:
        listed[(partition, check)] = listed.get((partition, check), 0) + 1
    for key in sorted(set(listed) | set(report["counts"])):
        if listed.get(key, 0) != report["counts"].get(key, 0):
            raise Failure("%s: %s %s has %d port lines, its groups count %d" % (
                name, key[0], key[1], listed.get(key, 0), report["counts"].get(key, 0)))
    return report


# PORTS ACROSS REPORTS
def check_complete(reports):
    partitions = sorted({key[0] for report in reports.values() for key in report["ports"]})
    ports = set()
    for report in reports.values():
        ports |= {key[1] for key in report["ports"]}
    missing = []
    for (mode, corner), report in reports.items():
        for partition in partitions:
            for port in sorted(ports):
                for check in CHECKS[corner]:
                    if (partition, port, check) not in report["ports"]:
                        missing.append("%s_%s.txt: %s %s %s" % (mode, corner, partition, port, check))
    if missing:
        raise Failure("%d port checks missing from the reports, first %s" % (len(missing), "; ".join(missing[:5])))
    return partitions


def split_bit(port):
    match = BIT.match(port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_name(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits, reverse=True)
    if bits == list(range(bits[0], bits[-1] - 1, -1)):
        return "%s[%d:%d]" % (base, bits[0], bits[-1]) if len(bits) > 1 else "%s[%d]" % (base, bits[0])
    return "%s[%s]" % (base, ",".join(str(bit) for bit in bits))


# FOLDING
def fold(reports, partitions):
    order = []
    bits = {}
    for report in reports.values():
        for port in report["order"]:
            base, bit = split_bit(port)
            if base not in bits:
                order.append(base)
                bits[base] = []
            if bit not in bits[base]:
                bits[base].append(bit)

    rows = []
    untimed = {}
    for base in order:
        cells = {}
        for mode, check in COLUMNS:
            budgets = set()
            worst = None
            over = set()
            for corner in CORNERS:
                if check not in CHECKS[corner]:
                    continue
                report = reports[(mode, corner)]
                for bit in bits[base]:
                    port = base if bit is None else "%s[%d]" % (base, bit)
                    for partition in partitions:
                        budget, used, margin = report["ports"][(partition, port, check)]
                        budgets.add(budget)
                        if margin is None:
                            untimed.setdefault(port, {}).setdefault((mode, check), set()).add(partition)
                            continue
                        if worst is None or margin < worst[1]:
                            worst = (used, margin)
                        if margin < 0:
                            over.add(partition)
            cells[(mode, check)] = (sorted(budgets), worst, sorted(over))
        rows.append((bus_name(base, bits[base]), cells))
    return rows, untimed


# RST
def number(value):
    return "%.3f" % value


def budget_text(budgets):
    if len(budgets) == 1:
        return number(budgets[0])
    return "%s to %s" % (number(budgets[0]), number(budgets[-1]))


def grid_table(header_groups, header_names, body):
    widths = [max(len(row[index]) for row in [header_names] + body) for index in range(len(header_names))]
    for label, first, span in header_groups:
        joined = sum(widths[first:first + span]) + 3 * (span - 1)
        if len(label) > joined:
            widths[first + span - 1] += len(label) - joined

    def rule(character, widths):
        return "+" + "+".join(character * (width + 2) for width in widths) + "+"

    def cells(values):
        return "|" + "|".join(" %s " % value.ljust(widths[index]) for index, value in enumerate(values)) + "|"

    # The port column spans both header rows, and each group label spans its own three columns.
    top = "| " + header_names[0].ljust(widths[0]) + " |"
    for label, first, span in header_groups:
        joined = sum(widths[first:first + span]) + 3 * (span - 1)
        top += " " + label.ljust(joined) + " |"
    lines = [rule("-", widths), top, "|" + " " * (widths[0] + 2) + rule("-", widths[1:])]
    lines += [cells([""] + header_names[1:]), rule("=", widths)]
    for row in body:
        lines += [cells(row), rule("-", widths)]
    return lines


def render(run, reports, rows, untimed, partitions):
    text = [
        ".. Generated by flow/flat/budget_table.py from the flat timing reports of run %s." % run,
        "   Edit the generator or rerun it, never this file.",
        "",
    ]

    groups = []
    names = ["port"]
    for index, (mode, check) in enumerate(COLUMNS):
        groups.append(("%s, %s %s" % (mode, check, CORNER_TEXT[check]), 1 + 3 * index, 3))
        names += ["budget", "used", "margin"]
    body = []
    negative = []
    for name, cells in rows:
        row = ["``%s``" % name]
        for column in COLUMNS:
            budgets, worst, over = cells[column]
            if worst is None:
                row += [budget_text(budgets), "untimed", ""]
                continue
            row += [budget_text(budgets), number(worst[0]), number(worst[1])]
            if over:
                negative.append("``%s`` in %s %s (%s)" % (
                    name, column[0], column[1], ", ".join("``%s``" % partition for partition in over)))
        body.append(row)

    text.append(".. table:: Partition port budgets and the top's share in flat timing, run %s (ns)" % run)
    text.append("")
    text += ["   " + line for line in grid_table(groups, names, body)]
    text.append("")

    if negative:
        text.append("Over budget in run %s: %s." % (run, ", ".join(negative)))
    else:
        text.append("No port is over its budget in run %s." % run)
    text.append("")

    if untimed:
        notes = []
        for port in sorted(untimed, key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0)):
            columns = untimed[port]
            everywhere = all(len(columns.get(column, ())) == len(partitions) for column in COLUMNS)
            if everywhere:
                notes.append("``%s``" % port)
                continue
            where = []
            for mode, check in COLUMNS:
                if (mode, check) not in columns:
                    continue
                found = columns[(mode, check)]
                label = "%s %s" % (mode, check)
                if len(found) < len(partitions):
                    label += " in " + ", ".join("``%s``" % partition for partition in sorted(found))
                where.append(label)
            notes.append("``%s`` (%s)" % (port, ", ".join(where)))
        text.append("Pins without a timed path in run %s, in both modes and every partition unless named: %s."
                    % (run, ", ".join(notes)))
        text.append("")

    # CLOCK ARRIVAL
    text.append(".. table:: Mean clock arrival at the registers after the top's ``clk`` pin, and each partition's "
                "offset from the top's registers, run %s (ns)" % run)
    text.append("")
    names = ["mode, corner", "top registers"] + ["``%s``" % partition for partition in partitions]
    body = []
    for corner in CORNERS:
        corner_rows = []
        for mode in MODES:
            report = reports[(mode, corner)]
            row = [number(report["top"])]
            for partition in partitions:
                if partition not in report["arrivals"]:
                    raise Failure("%s_%s.txt gives no clock arrival of %s" % (mode, corner, partition))
                arrival, offset = report["arrivals"][partition]
                row.append("%s (%+.3f)" % (number(arrival), offset))
            corner_rows.append(["%s, %s" % (mode, corner)] + row)
        # Both modes share one clock tree, so their arrivals normally agree and take one row.
        if all(row[1:] == corner_rows[0][1:] for row in corner_rows):
            corner_rows = [["%s, %s" % (" and ".join(MODES), corner)] + corner_rows[0][1:]]
        body += corner_rows
    text += ["   " + line for line in simple_grid(names, body)]
    text.append("")
    return "\n".join(text)


def simple_grid(names, body):
    widths = [max(len(row[index]) for row in [names] + body) for index in range(len(names))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    header = "+" + "+".join("=" * (width + 2) for width in widths) + "+"

    def cells(values):
        return "|" + "|".join(" %s " % value.ljust(widths[index]) for index, value in enumerate(values)) + "|"

    lines = [rule, cells(names), header]
    for row in body:
        lines += [cells(row), rule]
    return lines


def main():
    parser = argparse.ArgumentParser(description="RST table of the partition port budgets against flat timing")
    parser.add_argument("--run", required=True, help="name of the run that made the reports, as in the run table")
    parser.add_argument("--reports", required=True, help="folder of the flat timing reports MODE_CORNER.txt")
    parser.add_argument("--output", required=True, help="RST file to write")
    args = parser.parse_args()

    try:
        reports = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.reports, "%s_%s.txt" % (mode, corner))
                reports[(mode, corner)] = parse_report(path, mode, corner)
        partitions = check_complete(reports)
        rows, untimed = fold(reports, partitions)
        text = render(args.run, reports, rows, untimed, partitions)
    except (Failure, OSError, UnicodeDecodeError) as failure:
        print("budget_table: %s" % failure, file=sys.stderr)
        return 1

    # The table is written whole or not at all, so a failed run never leaves half a file behind.
    partial = args.output + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, args.output)
    except OSError as failure:
        print("budget_table: %s" % failure, file=sys.stderr)
        return 1
    print("budget_table: %d ports of %d partitions from run %s to %s" % (
        len(rows), len(partitions), args.run, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
