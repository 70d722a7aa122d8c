#!/usr/bin/env python3
# =============================================================================
# compare_sdc_timing.py
# Timing of a written SDC against its sources
# =============================================================================

import argparse
import sys


def read_timing(path):
    groups = {}
    endpoints = {}
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_sdc_timing: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "group" and len(fields) == 6:
                groups[tuple(fields[1:4])] = (int(fields[4]), float(fields[5]))
            elif fields[0] == "endpoint" and len(fields) == 6:
                endpoints.setdefault(tuple(fields[1:4]), {})[fields[4]] = float(fields[5])
            elif fields[0] == "port" and len(fields) == 4 and fields[3] == "none":
                ports[tuple(fields[1:3])] = None
            elif fields[0] == "port" and len(fields) == 10:
                ports[tuple(fields[1:3])] = (fields[3], fields[4], float(fields[5]), float(fields[6]),
                                             float(fields[7]), fields[8], fields[9])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"compare_sdc_timing: {path} line {number} not understood: {line}")
    if not groups:
        sys.exit(f"compare_sdc_timing: {path} holds no clock group")
    for key, (count, _) in groups.items():
        if len(endpoints.get(key, {})) != count:
            sys.exit(f"compare_sdc_timing: {path} lists {len(endpoints.get(key, {}))} endpoints "
                     f"for group {' '.join(key)} of {count}")
    if not ports:
        sys.exit(f"compare_sdc_timing: {path} holds no port sample")
    return groups, endpoints, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("written")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--report")
    options = parser.parse_args()

    source_groups, source_endpoints, source_ports = read_timing(options.source)
    written_groups, written_endpoints, written_ports = read_timing(options.written)
    tolerance = options.tolerance
    lines = [f"Sources {options.source}", f"Written {options.written}",
             f"Tolerance {tolerance} ps on every slack, arrival and required time", ""]
    misses = 0

    # Clock groups and their endpoints
    lines.append(f"{'check':<6} {'clock':<12} {'kind':<13} {'endpoints':>19} {'worst slack ps':>23} "
                 f"{'diff':>8} {'endpoint':>9} {'apart':>6}  result")
    lines.append(f"{'':<6} {'':<12} {'':<13} {'sources':>9} {'written':>9} {'sources':>11} "
                 f"{'written':>11} {'':>8} {'max diff':>9}")
    compared_endpoints = 0
    for key in sorted(set(source_groups) | set(written_groups)):
        check, clock, kind = key
        source = source_groups.get(key)
        written = written_groups.get(key)
        if source is None or written is None:
            misses += 1
            side = "written SDC" if written is None else "sources"
            lines.append(f"{check:<6} {clock:<12} {kind:<13} missing from the {side}  FAIL")
            continue
        source_slacks = source_endpoints[key]
        written_slacks = written_endpoints[key]
        apart = len(set(source_slacks) ^ set(written_slacks))
        common = set(source_slacks) & set(written_slacks)
        endpoint_difference = max((abs(written_slacks[pin] - source_slacks[pin]) for pin in common),
                                  default=0.0)
        apart += sum(abs(written_slacks[pin] - source_slacks[pin]) > tolerance for pin in common)
        compared_endpoints += len(common)
        difference = written[1] - source[1]
        good = source[0] == written[0] and abs(difference) <= tolerance and apart == 0
        misses += not good
        lines.append(f"{check:<6} {clock:<12} {kind:<13} {source[0]:>9d} {written[0]:>9d} "
                     f"{source[1]:>11.4f} {written[1]:>11.4f} {difference:>8.4f} "
                     f"{endpoint_difference:>9.4f} {apart:>6d}  {'pass' if good else 'FAIL'}")

    # Port sample
    lines.append("")
    lines.append(f"{'check':<6} {'port':<20} {'launch>capture':<24} {'slack ps':>23} {'diff':>8}  result")
    compared_ports = 0
    for key in sorted(set(source_ports) | set(written_ports)):
        check, port = key
        if key not in source_ports or key not in written_ports:
            misses += 1
            lines.append(f"{check:<6} {port:<20} sampled on one side only  FAIL")
            continue
        source = source_ports[key]
        written = written_ports[key]
        if source is None and written is None:
            lines.append(f"{check:<6} {port:<20} no path on either side  pass")
            continue
        if source is None or written is None:
            misses += 1
            lines.append(f"{check:<6} {port:<20} path on one side only  FAIL")
            continue
        compared_ports += 1
        differences = [written[index] - source[index] for index in (2, 3, 4)]
        good = (source[:2] == written[:2] and source[5:] == written[5:]
                and all(abs(value) <= tolerance for value in differences))
        misses += not good
        clocks = f"{source[0]}>{source[1]}"
        if source[:2] != written[:2]:
            clocks += f" vs {written[0]}>{written[1]}"
        lines.append(f"{check:<6} {port:<20} {clocks:<24} {source[2]:>11.4f} {written[2]:>11.4f} "
                     f"{max(differences, key=abs):>8.4f}  {'pass' if good else 'FAIL'}")
        if source[5:] != written[5:]:
            lines.append(f"       path {source[5]} -> {source[6]} vs {written[5]} -> {written[6]}")

    lines.append("")
    lines.append(f"{len(source_groups)} clock groups, {compared_endpoints} endpoint slacks and "
                 f"{compared_ports} port paths compared, {misses} differences")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as report:
            report.write(text)
    if compared_ports == 0:
        sys.exit("compare_sdc_timing: no port path was compared")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
