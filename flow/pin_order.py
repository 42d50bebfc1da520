"""Pin order of the block for integration, read from a DEF: each signal pin's
edge, layer and place, in order along each edge, then each supply strap with
its net, layer and extent.

    python3 flow/pin_order.py DEF OUT
"""

import re
import sys
from pathlib import Path


def read_pins(text):
    """Signal pins as (name, layer, x, y) and supply straps as (net, layer, x0, x1, y0, y1), in DEF units."""
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    signals = []
    straps = []
    entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
    for entry in entries:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            raise ValueError(f"unread pin entry: {entry.strip()[:60]}")
        use = re.search(r"\+ USE (\S+)", entry)
        # each port: its shapes, then where it stands
        ports = re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not shapes:
                raise ValueError(f"pin {name.group(1)} has a port without place or shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"pin {name.group(1)} has orientation {orient}")
            if use and use.group(1) in ("POWER", "GROUND"):
                for layer, *corners in shapes:
                    x0, y0, x1, y1 = (int(value) for value in corners)
                    straps.append((name.group(2), layer, x + x0, x + x1, y + y0, y + y1))
            else:
                if len(shapes) != 1:
                    raise ValueError(f"signal pin {name.group(1)} has {len(shapes)} shapes")
                layer, *corners = shapes[0]
                x0, y0, x1, y1 = (int(value) for value in corners)
                signals.append((name.group(1), layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2))
    if len(entries) != int(section.group(1)):
        raise ValueError(f"read {len(entries)} pins of {section.group(1)}")
    return signals, straps


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    return min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    text = Path(argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    try:
        signals, straps = read_pins(text)
    except ValueError as fault:
        print(f"{argv[1]}: {fault}")
        return 2

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for name, layer, x, y in signals:
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        rows.append((order[edge], along, name, edge, layer, x, y))
    rows.sort()
    straps.sort(key=lambda strap: (strap[2], strap[4], strap[0]))

    with open(argv[2], "w") as out:
        out.write("# signal pins: port edge layer x_um y_um, west to east on north and south, south to north on west and east\n")
        for _, _, name, edge, layer, x, y in rows:
            out.write(f"{name} {edge} {layer} {x / units:.3f} {y / units:.3f}\n")
        out.write("# supply straps: net layer x_min_um x_max_um y_min_um y_max_um, west to east\n")
        for net, layer, x0, x1, y0, y1 in straps:
            out.write(f"strap {net} {layer} {x0 / units:.3f} {x1 / units:.3f} {y0 / units:.3f} {y1 / units:.3f}\n")
    print(f"{len(rows)} signal pins and {len(straps)} supply straps written to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
