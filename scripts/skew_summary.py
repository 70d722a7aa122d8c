#!/usr/bin/env python3
# =============================================================================
# skew_summary.py
# Summary of the cross-ratio pair skew reports
# =============================================================================

import argparse
import math
import re
import sys
import textwrap

TITLE = re.compile(r"^Cross-ratio register pairs, mode (\S+), corner (\S+)$")
PAIR = re.compile(r"^(clk_\w+)\s+(clk_\w+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(data|scan)\s+"
                  r"(pass|FAIL|info)\s+(\S+) -> (\S+)$")
TOTAL = re.compile(r"^\s+total\s+(\d+)\s")
HELD = re.compile(r"^\s+pairs held to (\d+(?:\.\d+)?) ps: (\d+)$")
DIRECTIONS = ["clk_core>clk_half", "clk_core>clk_quarter", "clk_half>clk_core", "clk_quarter>clk_core"]


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"skew_summary: cannot read {path}: {error}")
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        sys.exit(f"skew_summary: {path} is no cross-ratio pair report")
    mode, corner = title.groups()
    pairs = []
    total = None
    limit = None
    in_table = False
    for line in lines[1:]:
        if line.startswith("launch "):
            in_table = True
            continue
        if in_table:
            if not line.strip():
                in_table = False
                continue
            match = PAIR.match(line)
            if not match:
                sys.exit(f"skew_summary: {path}: line not understood: {line}")
            launch_tree, capture_tree, skew, launch, capture = match.groups()[:5]
            pairs.append({"direction": f"{launch_tree}>{capture_tree}", "skew": float(skew),
                          "launch": float(launch), "capture": float(capture),
                          "over": match.group(7) == "FAIL", "from": match.group(8), "to": match.group(9)})
        found = TOTAL.match(line)
        if found:
            total = int(found.group(1))
        found = HELD.match(line)
        if found:
            limit = float(found.group(1))
    if total is None or total != len(pairs):
        sys.exit(f"skew_summary: {path} lists {len(pairs)} pairs against a total of {total}")
    if limit is None:
        sys.exit(f"skew_summary: {path} gives no skew limit")
    return mode, corner, pairs, limit


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def corner_section(number, corner, pairs, limit, path):
    core = [pair for pair in pairs if pair["direction"] in DIRECTIONS]
    others = len(pairs) - len(core)
    over = [pair for pair in core if pair["over"]]
    lines = [f"{number}. {corner} corner", "-" * (len(corner) + len(str(number)) + 9), ""]
    text = (f"Read from ``{path}``. Of {len(core)} pairs between clk_core and the divided clocks, "
            f"{len(over)} have a skew of more than {limit:g} ps either way.")
    if others:
        text += f" A further {others} pairs between clk_half and clk_quarter are left out."
    lines += textwrap.wrap(text, 100) + [""]

    lines.append("The pairs are counted by direction as follows.")
    lines.append("")
    rows = []
    for direction in DIRECTIONS:
        group = [pair for pair in core if pair["direction"] == direction]
        if group:
            worst = max(group, key=lambda pair: abs(pair["skew"]))["skew"]
            rows.append([direction.replace(">", " to "), len(group),
                         sum(pair["over"] for pair in group), f"{worst:.1f}"])
        else:
            rows.append([direction.replace(">", " to "), 0, 0, "-"])
    rows.append(["all", len(core), len(over), ""])
    lines += table(["launch to capture", "pairs", f"over {limit:g} ps", "worst skew (ps)"], rows)
    lines.append("")

    lines.append("The ten pairs of largest skew are listed below.")
    lines.append("")
    worst = sorted(core, key=lambda pair: (-abs(pair["skew"]), pair["from"], pair["to"]))[:10]
    rows = [[pair["direction"].replace(">", " to "), f"{pair['launch']:.1f}", f"{pair['capture']:.1f}",
             f"{pair['skew']:.1f}", f"``{pair['from']}``", f"``{pair['to']}``"] for pair in worst]
    lines += table(["direction", "launch (ps)", "capture (ps)", "skew (ps)", "launch pin", "capture pin"],
                   rows)
    lines.append("")

    lines.append("The skew is distributed in 10 ps bins as follows (lower bound included).")
    lines.append("")
    if core:
        low = math.floor(min(pair["skew"] for pair in core) / 10) * 10
        high = math.floor(max(pair["skew"] for pair in core) / 10) * 10
        rows = []
        for start in range(int(low), int(high) + 10, 10):
            counts = [sum(1 for pair in core if pair["direction"] == direction
                          and start <= pair["skew"] < start + 10) for direction in DIRECTIONS]
            rows.append([f"{start} to {start + 10}", *counts, sum(counts)])
        lines += table(["skew (ps)", "core to half", "core to quarter", "half to core",
                        "quarter to core", "all"], rows)
    lines.append("")
    return lines, len(core)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="cross_ratio_skew_func_<corner>.txt")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = [f".. Generated by scripts/skew_summary.py from {', '.join(options.reports)}", "",
             "Cross-ratio clock skew of gfpm", "==============================", ""]
    lines += textwrap.wrap(
        "Every register pair in which clk_core exchanges data with clk_half or clk_quarter is "
        "listed by scripts/clock_report.tcl in functional mode, at each corner with that "
        "corner's Liberty and the extracted parasitics. Skew is the capture register's clock "
        "arrival less the launch register's (late rising-edge arrival with the SDC derates).", 100)
    lines.append("")
    for number, path in enumerate(options.reports, 1):
        mode, corner, pairs, limit = read_report(path)
        if mode != "func":
            sys.exit(f"skew_summary: {path} is in {mode} mode, not func")
        section, count = corner_section(number, corner, pairs, limit, path)
        if count == 0:
            sys.exit(f"skew_summary: {path} holds no pair with clk_core")
        lines += section
    with open(options.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
