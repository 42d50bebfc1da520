"""Pin order of the block for integration: each port's edge, layer and place,
read from a DEF, in order along each edge.

    python3 flow/pin_order.py DEF OUT
"""

import re
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    text = Path(argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        print(f"{argv[1]} has no PINS section")
        return 2
    pins = []
    for entry in section.group(2).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        edge = min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]
        along = x if edge in ("north", "south") else y
        pins.append((edge, along, name.group(1), layer.group(1), x, y))
    if len(pins) != int(section.group(1)):
        print(f"{argv[1]}: read {len(pins)} placed pins of {section.group(1)}")
        return 2
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
    with open(argv[2], "w") as out:
        out.write("# port edge layer x_um y_um, west to east on north and south, south to north on west and east\n")
        for edge, _, name, layer, x, y in pins:
            out.write(f"{name} {edge} {layer} {x / units:.3f} {y / units:.3f}\n")
    print(f"{len(pins)} pins written to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
