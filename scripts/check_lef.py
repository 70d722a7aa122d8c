#!/usr/bin/env python3
# =============================================================================
# check_lef.py
# Abstract LEF against the database ports
# =============================================================================

import argparse
import re
import sys


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"check_lef: cannot read {path}: {error}")


def read_ports(path):
    die = None
    ports = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:1] == ["die"] and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields[:1] == ["port"] and len(fields) == 4:
            ports[fields[1]] = (fields[2], fields[3])
        else:
            sys.exit(f"check_lef: {path}: line not understood: {line}")
    if die is None or not ports:
        sys.exit(f"check_lef: {path} gives no outline or no port")
    return die, ports


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_lef: {path} holds no macro")
    name, body = macro.groups()
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    block = re.search(r"^\s+CLASS BLOCK ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", pin_body)))
        shapes = len(re.findall(r"RECT ", pin_body))
        pins[pin_name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                          layers, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obstructed = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructed.setdefault(layer, [])
                continue
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                obstructed[layer].append(tuple(float(value) for value in found.groups()))
    return name, (float(size.group(1)), float(size.group(2))) if size else None, bool(block), pins, obstructed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("ports")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    die, ports = read_ports(options.ports)
    name, size, block, pins, obstructed = read_lef(options.lef)
    problems = []
    lines = [f"LEF   {options.lef}", f"Ports {options.ports}", ""]

    # Macro and outline
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"Macro {name}, class {'BLOCK' if block else 'not BLOCK'}, size {size} um, "
                 f"database outline {width:.3f} x {height:.3f} um")
    if name != "gfpm":
        problems.append(f"macro is named {name}")
    if not block:
        problems.append("macro is not CLASS BLOCK")
    if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        problems.append(f"size {size} differs from the outline")

    # Pins
    for port, (io_type, signal_type) in sorted(ports.items()):
        if port not in pins:
            problems.append(f"port {port} has no pin")
            continue
        direction, use, layers, shapes = pins[port]
        if direction != io_type:
            problems.append(f"pin {port} has direction {direction}, the database {io_type}")
        if use != signal_type:
            problems.append(f"pin {port} has use {use}, the database {signal_type}")
        if shapes == 0:
            problems.append(f"pin {port} has no shape")
    for pin in sorted(set(pins) - set(ports)):
        problems.append(f"pin {pin} is no port of the database")
    signal_layers = {}
    for pin, (direction, use, layers, shapes) in pins.items():
        if use not in ("POWER", "GROUND"):
            for layer in layers:
                signal_layers[layer] = signal_layers.get(layer, 0) + 1
    lines.append(f"{len(pins)} pins for {len(ports)} database ports")
    lines.append("Signal pins by layer: " + ", ".join(f"{layer} {count}"
                                                     for layer, count in sorted(signal_layers.items())))

    # Supply pins
    lines.append("")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            problems.append(f"supply pin {supply} is missing")
            lines.append(f"Supply pin {supply}: missing")
            continue
        direction, found_use, layers, shapes = pins[supply]
        lines.append(f"Supply pin {supply}: use {found_use}, {shapes} shapes on {', '.join(layers)}")
        if found_use != use:
            problems.append(f"supply pin {supply} has use {found_use}, not {use}")
        if shapes == 0:
            problems.append(f"supply pin {supply} has no shape")

    # Obstructions
    lines.append("")
    if not obstructed:
        problems.append("the macro has no obstruction")
    lines.append(f"{'obstructed layer':<18} {'shapes':>6}  extent (um)")
    for layer, rectangles in obstructed.items():
        if not rectangles:
            problems.append(f"obstruction layer {layer} has no shape")
            continue
        extent = (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
                  max(r[2] for r in rectangles), max(r[3] for r in rectangles))
        lines.append(f"{layer:<18} {len(rectangles):>6}  "
                     f"{extent[0]:.3f} {extent[1]:.3f} {extent[2]:.3f} {extent[3]:.3f}")

    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems] or ["pass"]
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
