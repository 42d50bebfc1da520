"""Check a hand-off pin order file against the hand-off LEF: every signal pin
of the LEF once, with the same edge, layer and place, and every supply strap
once. With --selftest, copies with one pin moved, one pin dropped and one
strap dropped must fail first.

    python3 flow/check_pin_order.py [--selftest] PINS LEF
"""

import re
import sys
from collections import Counter
from pathlib import Path

SUPPLIES = ("POWER", "GROUND")


def read_lef(text):
    """Signal pins as {name: (edge, layer, x, y)} and straps as a Counter of (net, layer, x0, x1, y0, y1)."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    signals = {}
    straps = Counter()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise ValueError(f"pin {name} has a shape before its layer")
                shapes.append((layer, *(float(value) for value in found.groups())))
            elif re.match(r"\s*(POLYGON|VIA)\b", line):
                raise ValueError(f"pin {name} has a shape this check does not read: {line.strip()}")
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        if use and use.group(1) in SUPPLIES:
            for layer, x0, y0, x1, y1 in shapes:
                straps[(name, layer, round(x0, 3), round(x1, 3), round(y0, 3), round(y1, 3))] += 1
            continue
        if len(shapes) != 1:
            raise ValueError(f"signal pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = min((abs(y - height), "north"), (abs(y), "south"), (abs(x), "west"), (abs(x - width), "east"))[1]
        signals[name] = (edge, layer, round(x, 3), round(y, 3))
    if not signals:
        raise ValueError("the LEF has no signal pin")
    return signals, straps


def read_pins(lines):
    signals = Counter()
    straps = Counter()
    faults = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "strap" and len(fields) == 7:
                straps[(fields[1], fields[2], *(round(float(value), 3) for value in fields[3:]))] += 1
            elif len(fields) == 5:
                signals[(fields[0], fields[1], fields[2], round(float(fields[3]), 3), round(float(fields[4]), 3))] += 1
            else:
                faults.append(f"line {number} is not read: {line.strip()}")
        except ValueError:
            faults.append(f"line {number} is not read: {line.strip()}")
    return signals, straps, faults


def compare(lines, lef_signals, lef_straps):
    signals, straps, faults = read_pins(lines)
    expected = Counter((name, *place) for name, place in lef_signals.items())
    for entry in sorted(expected - signals):
        faults.append(f"LEF pin missing or different in the file: {' '.join(map(str, entry))}")
    for entry in sorted(signals - expected):
        faults.append(f"file pin not in the LEF: {' '.join(map(str, entry))}")
    for entry in sorted(lef_straps - straps):
        faults.append(f"LEF strap missing in the file: {' '.join(map(str, entry))}")
    for entry in sorted(straps - lef_straps):
        faults.append(f"file strap not in the LEF: {' '.join(map(str, entry))}")
    return faults


def selftest(lines, lef_signals, lef_straps):
    """Each bad copy must fail; returns the faults of the check itself."""
    pin_rows = [index for index, line in enumerate(lines) if line.split() and not line.startswith("#")
                and line.split()[0] != "strap"]
    strap_rows = [index for index, line in enumerate(lines) if line.startswith("strap ")]
    if not pin_rows or not strap_rows:
        return ["the file has no signal pin or no strap to spoil"]
    middle = pin_rows[len(pin_rows) // 2]
    name, edge, layer, x, y = lines[middle].split()
    moved = list(lines)
    moved[middle] = f"{name} {edge} {layer} {float(x) + 0.144:.3f} {y}"
    dropped = lines[:middle] + lines[middle + 1:]
    no_strap = lines[:strap_rows[0]] + lines[strap_rows[0] + 1:]
    problems = []
    for label, copy in (("a pin moved", moved), ("a pin dropped", dropped), ("a strap dropped", no_strap)):
        faults = compare(copy, lef_signals, lef_straps)
        if faults:
            print(f"pin order selftest: the copy with {label} fails, as it must ({faults[0]})")
        else:
            problems.append(f"the copy with {label} passed")
    return problems


def main(argv):
    arguments = [value for value in argv[1:] if value != "--selftest"]
    if len(arguments) != 2:
        print(__doc__)
        return 2
    pins_path, lef_path = arguments
    try:
        lef_signals, lef_straps = read_lef(Path(lef_path).read_text())
    except (OSError, ValueError) as fault:
        print(f"pin order: {lef_path}: {fault}")
        return 1
    lines = Path(pins_path).read_text().splitlines()
    if "--selftest" in argv:
        problems = selftest(lines, lef_signals, lef_straps)
        if problems:
            for problem in problems:
                print(f"pin order selftest: {problem}")
            return 1
    faults = compare(lines, lef_signals, lef_straps)
    for fault in faults[:20]:
        print(f"pin order: {fault}")
    if faults:
        print(f"pin order: FAIL, {len(faults)} faults between {pins_path} and {lef_path}")
        return 1
    print(f"pin order: PASS, {len(lef_signals)} signal pins and {sum(lef_straps.values())} straps agree with {lef_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
