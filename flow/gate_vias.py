#!/usr/bin/env python3
# =============================================================================
# gate_vias.py
# Router vias whose first cut lies too near a cell's own cut
# =============================================================================
#
# Some cells of the kit carry V1 cuts in their abstract: the integrated clock
# gates have one on each of the clock input's M1 fingers, under an M2 strap
# that joins them. The detailed router may still drop its own VIA12 onto the
# same M1 finger a few nanometres from the cell's cut. Each such pair is a
# cut spacing error in the layout, though the router counts none: run B23
# had one and run B24 two, each a router via beside the clock input cut of a
# clock gate copy on the same net.
#
# The script reads a DEF written from the routed database and the tech and
# cell LEF files, and lists each cut of a routed via on V1 that is not the
# cell's own cut and lies too near one of them: a cut diagonal to the cell's
# (apart in both x and y) closer corner to corner than CORNER_SPACING, or one
# in line with it (apart in x or in y alone, overlapping or touching) closer
# than the V1 spacing of the tech LEF. The pairs of runs B23 and B24 are of
# the first kind: 4 to 10 nm apart in x and 18 nm in y, 18.4 to 20.6 nm
# corner to corner, which passes the tech LEF's 18 nm spacing.
#
# Usage: gate_vias.py DEF TECH_LEF CELL_LEF...
# Prints one line per cut found ("GATE_VIA net x y cell pin", in microns),
# then "GATE_VIAS n". Exit status 0 if none is found, 1 if any is, 2 if an
# input cannot be read or holds a statement that the script does not know.
# Only regular nets are read; special (power) nets are not.

import math
import sys
from collections import defaultdict

CUT = "V1"
# Corner-to-corner spacing of two V1 cuts that both have a 5 nm M2 end cap,
# in microns: rule V1.S.2 of the kit's design rules, the rule that sign-off's
# deck reported in runs B23, B24 and B25. The kit's wider corner rules for
# cuts without end caps (V1.S.3, V1.S.4, 27 and 30 nm) are not applied: on
# the layout of run B25 a 27 nm corner limit lists 2,776 cuts, all but the
# three clock gate cuts beside the obstruction cuts of flops, where the kit's
# own blocks break V1.S.4 too and sign-off's deck does not judge it.
CORNER_SPACING = 0.023


class InputError(Exception):
    pass


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.split()


def read_lef(path, vias, macros, spacing):
    """Via cuts on V1, macros' V1 shapes by pin, and the V1 spacing."""
    tokens = list(lef_tokens(path))
    units = None
    i = 0
    n = len(tokens)
    while i < n:
        tok = tokens[i]
        if tok == "DATABASE" and tokens[i + 1] == "MICRONS":
            units = float(tokens[i + 2])
            i += 3
        elif tok == "LAYER" and i + 2 < n and tokens[i + 1] == CUT and tokens[i + 2] != ";":
            # Layer definition: read up to END V1
            j = i + 2
            while not (tokens[j] == "END" and tokens[j + 1] == CUT):
                if tokens[j] == "SPACING" and "spacing" not in spacing:
                    spacing["spacing"] = float(tokens[j + 1])
                j += 1
            i = j + 2
        elif tok == "VIA" and i + 1 < n and tokens[i + 1] not in ("RULE",):
            name = tokens[i + 1]
            j = i + 2
            layer = None
            cuts = []
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                if tokens[j] == "LAYER":
                    layer = tokens[j + 1]
                elif tokens[j] == "RECT" and layer == CUT:
                    cuts.append(tuple(float(v) for v in tokens[j + 1:j + 5]))
                elif tokens[j] == "VIARULE":
                    raise InputError(f"{path}: via {name} is a rule via, not read")
                j += 1
            vias[name] = ("um", cuts)
            i = j + 2
        elif tok == "MACRO":
            name = tokens[i + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "cuts": []}
            j = i + 2
            pin = None
            layer = None
            while not (tokens[j] == "END" and tokens[j + 1] == name):
                t = tokens[j]
                if t == "SIZE":
                    macro["size"] = (float(tokens[j + 1]), float(tokens[j + 3]))
                elif t == "ORIGIN":
                    macro["origin"] = (float(tokens[j + 1]), float(tokens[j + 2]))
                elif t == "PIN":
                    pin = tokens[j + 1]
                    layer = None
                elif t == "OBS":
                    pin = "OBS"
                    layer = None
                elif t == "LAYER":
                    layer = tokens[j + 1]
                elif t in ("POLYGON",) and layer == CUT:
                    raise InputError(f"{path}: polygon on {CUT} in {name}, not read")
                elif t == "RECT" and layer == CUT:
                    if tokens[j + 1] == "MASK":
                        raise InputError(f"{path}: masked rectangle in {name}, not read")
                    macro["cuts"].append((pin, tuple(float(v) for v in tokens[j + 1:j + 5])))
                elif t == "END" and pin is not None and tokens[j + 1] == pin:
                    pin = None
                j += 1
            if macro["size"] is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
            macros[name] = macro
            i = j + 2
        else:
            i += 1
    return units


def def_statements(path, header):
    """Statements (token lists) of a DEF file with their sections, read as a
    stream; the UNITS value goes into header."""
    section = None
    statement = []
    recent = []
    skip_count = False
    with open(path) as handle:
        for line in handle:
            for tok in line.split():
                if skip_count:
                    skip_count = tok != ";"
                    continue
                if section is None:
                    if tok in ("COMPONENTS", "NETS", "VIAS", "SPECIALNETS", "PINS", "BLOCKAGES",
                               "GROUPS", "REGIONS", "FILLS", "NONDEFAULTRULES", "STYLES",
                               "PINPROPERTIES", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                        section = tok
                        skip_count = True
                        statement = []
                    elif recent == ["UNITS", "DISTANCE", "MICRONS"]:
                        header["units"] = float(tok)
                    recent = (recent + [tok])[-3:]
                    continue
                if tok == section and statement == ["END"]:
                    section = None
                    statement = []
                    continue
                statement.append(tok)
                if tok == ";":
                    yield section, statement
                    statement = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if "units" not in header:
        raise InputError(f"{path}: no UNITS statement")


def def_vias(statements, lef_vias, units, path):
    vias = {name: ("um", cuts) for name, (_, cuts) in lef_vias.items()}
    for st in statements:
        name = st[1]
        cuts = []
        rule = {}
        j = 2
        while j < len(st):
            if st[j] == "+":
                key = st[j + 1]
                if key == "RECT":
                    layer = st[j + 2]
                    if st[j + 3] == "+" and st[j + 4] == "MASK":
                        raise InputError(f"{path}: masked via {name}, not read")
                    coords = [st[j + 4], st[j + 5], st[j + 8], st[j + 9]]
                    if layer == CUT:
                        cuts.append(tuple(float(v) for v in coords))
                    j += 11
                    continue
                if key == "POLYGON":
                    if st[j + 2] == CUT:
                        raise InputError(f"{path}: polygon cut in via {name}, not read")
                    j += 2
                    continue
                rule.setdefault(key, [])
                j += 2
                while j < len(st) and st[j] not in ("+", ";"):
                    rule[key].append(st[j])
                    j += 1
                continue
            j += 1
        if "VIARULE" in rule:
            layers = rule.get("LAYERS", [])
            if len(layers) != 3:
                raise InputError(f"{path}: via {name} has no LAYERS")
            if layers[1] == CUT:
                cw, ch = (float(v) for v in rule["CUTSIZE"])
                sx, sy = (float(v) for v in rule["CUTSPACING"])
                rows, cols = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
                ox, oy = (float(v) for v in rule.get("ORIGIN", ["0", "0"]))
                if "PATTERN" in rule:
                    raise InputError(f"{path}: via {name} has a cut pattern, not read")
                width = cols * cw + (cols - 1) * sx
                height = rows * ch + (rows - 1) * sy
                for r in range(rows):
                    for c in range(cols):
                        x1 = ox - width / 2 + c * (cw + sx)
                        y1 = oy - height / 2 + r * (ch + sy)
                        cuts.append((x1, y1, x1 + cw, y1 + ch))
        vias[name] = ("dbu", cuts)
    return vias


def transform(rect, orient, size, origin, location):
    x1, y1, x2, y2 = rect
    w, h = size
    ox, oy = origin
    x1, x2, y1, y2 = x1 + ox, x2 + ox, y1 + oy, y2 + oy
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "S":
        xs, ys = (w - x2, w - x1), (h - y2, h - y1)
    elif orient == "FN":
        xs, ys = (w - x2, w - x1), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (h - y2, h - y1)
    else:
        raise InputError(f"orientation {orient} not read")
    lx, ly = location
    return (lx + xs[0], ly + ys[0], lx + xs[1], ly + ys[1])


def routed_vias(statement, path):
    """(net, via name, x, y) of each via in a NETS statement, in DEF units."""
    net = statement[1]
    found = []
    j = 2
    n = len(statement)
    routing = False
    last = None
    while j < n:
        tok = statement[j]
        if tok == "+":
            key = statement[j + 1]
            routing = key in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if key == "SHIELD":
                routing = True
                j += 3
            else:
                j += 2
            if routing:
                j += 1  # layer name
                last = None
            continue
        if not routing or tok == ";":
            j += 1
            continue
        if tok == "NEW":
            j += 2
            last = None
            continue
        if tok in ("TAPER",):
            j += 1
            continue
        if tok in ("TAPERRULE", "STYLE", "MASK"):
            j += 2
            continue
        if tok == "(":
            end = statement.index(")", j)
            coords = statement[j + 1:end]
            if len(coords) < 2:
                raise InputError(f"{path}: point in net {net} not read")
            x = last[0] if coords[0] == "*" else float(coords[0])
            y = last[1] if coords[1] == "*" else float(coords[1])
            last = (x, y)
            j = end + 1
            continue
        if tok == "RECT":
            end = statement.index(")", j)
            j = end + 1
            continue
        if tok == "VIRTUAL":
            end = statement.index(")", j)
            coords = statement[j + 2:end]
            last = (float(coords[0]), float(coords[1]))
            j = end + 1
            continue
        # Anything else is a via name, after a point
        if last is None:
            raise InputError(f"{path}: token {tok} in net {net} not read")
        found.append((net, tok, last[0], last[1]))
        j += 1
        if j < n and statement[j] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            if statement[j] != "N":
                raise InputError(f"{path}: rotated via in net {net} not read")
            j += 1
    return found


def main(argv):
    if len(argv) < 4:
        raise InputError("usage: gate_vias.py DEF TECH_LEF CELL_LEF...")
    def_path, lef_paths = argv[1], argv[2:]
    lef_vias, macros, spacing = {}, {}, {}
    for path in lef_paths:
        read_lef(path, lef_vias, macros, spacing)
    if "spacing" not in spacing:
        raise InputError(f"no SPACING for {CUT} in {' '.join(lef_paths)}")
    header = {}
    statements = def_statements(def_path, header)
    vias_section, components = [], []
    for section, st in statements:
        if section == "VIAS":
            vias_section.append(st)
        elif section == "COMPONENTS":
            components.append(st)
        elif section == "NETS":
            first_net = st
            break
    else:
        raise InputError(f"{def_path}: no NETS")
    if not components:
        raise InputError(f"{def_path}: no COMPONENTS ahead of NETS")
    units = header["units"]
    vias = def_vias(vias_section, lef_vias, units, def_path)
    limit = spacing["spacing"] * units
    corner = CORNER_SPACING * units
    reach = max(limit, corner)

    # Cells' own cuts, in DEF units, on a grid of 1 um buckets
    bucket = units
    cell_cuts = defaultdict(list)
    for st in components:
        name, master = st[1], st[2]
        if master not in macros:
            raise InputError(f"{def_path}: no LEF macro {master}")
        macro = macros[master]
        if not macro["cuts"]:
            continue
        if "(" not in st:
            raise InputError(f"{def_path}: component {name} is not placed")
        k = st.index("(")
        location = (float(st[k + 1]), float(st[k + 2]))
        orient = st[k + 4]
        size = (macro["size"][0] * units, macro["size"][1] * units)
        origin = (macro["origin"][0] * units, macro["origin"][1] * units)
        for pin, rect in macro["cuts"]:
            scaled = tuple(v * units for v in rect)
            placed = tuple(round(v, 3) for v in transform(scaled, orient, size, origin, location))
            for bx in range(int(placed[0] // bucket), int(placed[2] // bucket) + 1):
                for by in range(int(placed[1] // bucket), int(placed[3] // bucket) + 1):
                    cell_cuts[(bx, by)].append((placed, name, pin))

    findings = []
    def nets():
        yield first_net
        for section, st in statements:
            if section == "NETS":
                yield st

    for st in nets():
        for net, via, x, y in routed_vias(st, def_path):
            if via not in vias:
                raise InputError(f"{def_path}: via {via} of net {net} is not defined")
            kind, cuts = vias[via]
            scale = units if kind == "um" else 1.0
            for cut in cuts:
                rect = (round(x + cut[0] * scale, 3), round(y + cut[1] * scale, 3),
                        round(x + cut[2] * scale, 3), round(y + cut[3] * scale, 3))
                near = []
                for bx in range(int((rect[0] - reach) // bucket), int((rect[2] + reach) // bucket) + 1):
                    for by in range(int((rect[1] - reach) // bucket), int((rect[3] + reach) // bucket) + 1):
                        near.extend(cell_cuts.get((bx, by), []))
                for own, cell, pin in set(near):
                    if own == rect:
                        continue
                    dx = max(0.0, own[0] - rect[2], rect[0] - own[2])
                    dy = max(0.0, own[1] - rect[3], rect[1] - own[3])
                    if dx > 0 and dy > 0:
                        close = math.hypot(dx, dy) < corner
                    else:
                        close = max(dx, dy) < limit
                    if close:
                        findings.append((net, (rect[0] + rect[2]) / 2 / units,
                                         (rect[1] + rect[3]) / 2 / units, cell, pin))
    for net, x, y, cell, pin in sorted(set(findings)):
        print(f"GATE_VIA {net} {x:.3f} {y:.3f} {cell} {pin}")
    print(f"GATE_VIAS {len(set(findings))}")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"gate_vias: {error}", file=sys.stderr)
        sys.exit(2)
