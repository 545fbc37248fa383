#!/usr/bin/env python3

import argparse
import re
import sys

# First match wins. Endpoints without a hierarchy separator or register name are ports.
CLASSES = [
    ("clock-gate enable", r"u_gate\.u_cell/GATE$|_gate\.u_cell/GATE$"),
    ("read-modify-write loop", r"u_lms\.|lms_word|coef"),
    ("product term", r"u_term|term_|code_[ijk]|\.product\["),
    ("table capture", r"u_table|table_|score_table|rdata_table"),
    ("scorer", r"^u_scorer/"),
    ("crossing bounds", r"cross_|u_sync|\.stage"),
    ("configuration readback", r"cfg_rdata|^u_cfg\.|^u_regs/"),
    ("scan registers", r"u_scan_stage"),
]
ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
PORT = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def classify(endpoint):
    if "/" not in endpoint and "_reg" not in endpoint and "." not in endpoint:
        return "ports"
    for name, pattern in CLASSES:
        if re.search(pattern, endpoint):
            return name
    return "other"


def read_endpoints(path, group, count):
    endpoints = []
    in_group = group is None
    with open(path) as report:
        for line in report:
            if line.startswith("max_delay/setup group"):
                in_group = group is None or line.split()[-1] == group
                continue
            if not in_group:
                continue
            found = ENDPOINT.match(line) or PORT.match(line)
            if found:
                endpoints.append((found.group(1), float(found.group(4))))
    if not endpoints:
        sys.exit(f"{path}: no endpoint lines in group {group}")
    endpoints.sort(key=lambda item: item[1])
    if len(endpoints) < count:
        sys.exit(f"{path}: {len(endpoints)} endpoints in group {group}, {count} asked for")
    return endpoints[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format end output")
    parser.add_argument("--group", default="core_clk")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    endpoints = read_endpoints(options.report, options.group, options.count)
    table = {}
    for endpoint, slack in endpoints:
        name = classify(endpoint)
        entry = table.setdefault(name, [0, slack, endpoint])
        entry[0] += 1
        if slack < entry[1]:
            entry[1], entry[2] = slack, endpoint

    rows = sorted(table.items(), key=lambda item: item[1][1])
    widths = (24, 9, 10, 70)
    rule = " ".join("=" * width for width in widths)
    print(options.title)
    print()
    print(rule)
    print(f"{'class':<24} {'endpoints':>9} {'worst ns':>10} {'worst endpoint':<70}")
    print(rule)
    for name, (number, worst, endpoint) in rows:
        print(f"{name:<24} {number:>9} {worst:>10.3f} {endpoint[:70]:<70}")
    print(rule)
    print()
    print(f"{len(endpoints)} worst endpoints of group {options.group}, from {endpoints[0][1]:.3f} to "
          f"{endpoints[-1][1]:.3f} ns.")


if __name__ == "__main__":
    main()
