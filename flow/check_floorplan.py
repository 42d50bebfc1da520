#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# outline frozen at RTL freeze, in um
FROZEN_CORE = (283.932, 189.270)
FROZEN_DIE = (288.252, 194.400)
CHAINS = 8
CHAIN_SPREAD_PCT = 5.0
LEAST_ROWS_UM = 14.0
BAND_UM = 15.0
ROWS_BELOW_UM = 15.0
MOST_STACK_UM = 168.0
# two M4 pitches between stacked macros, clear of the lowest pin's spacing to the blockage below
STACK_GAP_UM = 0.096
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PIN_LAYERS = ("M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
CLOCKS = ("clk", "lite_clk", "link_clk")
SYNC_PATTERN = re.compile(r"sync")

# macro plan, west to east: column, orientation (FN is mirrored about the y
# axis, pins east), macros from the north edge down
COLUMNS = (
    ("front_macros", "FN", ("u_grad_row0", "u_grad_row1", "u_label_row")),
    ("west_banks", "FN", ("u_weight0", "u_weight1", "u_weight2")),
    ("middle_banks", "N", ("u_weight3", "u_weight4", "u_weight5")),
    ("east_banks", "FN", ("u_weight6", "u_weight7")),
    ("partials", "N", ("u_partial0", "u_partial1")),
    ("score_line", "N", ("u_score_line",)),
)
# columns that stand against the pinless edge of the column before them
ABUTTED = ("east_banks",)
# weight banks get a band for their ports in front of their pins
BANK = re.compile(r"^u_weight\d")
MACROS = tuple((name, column, orient, index)
               for column, orient, names in COLUMNS for index, name in enumerate(names))

# pin plan: port pattern, edge, stretch of the edge as a share of the core
# width (north and south) or "below" the lowest macro of the edge column
PINS = (
    (r"pix_", "north", (0.0, 1 / 3)),
    (r"det_", "north", (2 / 3, 1.0)),
    (r"cfg_|clk$|rst_n$|lite_clk$|lite_rst_n$", "north", (1 / 5, 4 / 5)),
    (r"link_in_|link_clk$|link_rst_n$", "west", "below"),
    (r"link_out_", "east", "below"),
    (r"scan_", "south", (0.0, 1.0)),
)
SCAN_CELL = re.compile(r"^SDF[HL]x")
LOCKUP_CELL = re.compile(r"^DLLx")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")


class Lef:
    def __init__(self):
        self.masters = {}
        self.layers = {}
        self.site = None

    def read(self, path):
        master = None
        pin = None
        layer = None
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and master is None and section is None:
                    layer = words[1]
                    self.layers[layer] = {"direction": None}
                    section = "layer"
                elif section == "layer" and key == "DIRECTION":
                    self.layers[layer]["direction"] = words[1]
                elif section == "layer" and key == "END" and len(words) > 1 and words[1] == layer:
                    section = None
                elif key == "SITE" and master is None and section is None:
                    section = "site"
                elif section == "site" and key == "SIZE":
                    self.site = (float(words[1]), float(words[3]))
                elif section == "site" and key == "END":
                    section = None
                elif key == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    self.masters[words[1]] = master
                elif master is not None and pin is None and key == "CLASS":
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif master is not None and pin is None and key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif pin is not None and key == "END" and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif master is not None and pin is None and key == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None


def statements(lines):
    """Split a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.read(path)

    def read(self, path):
        sections = {}
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if name is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        name = words[0]
                        sections[name] = []
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        x, y = int(words[3]), int(words[4])
                        count_x, count_y = int(words[7]), int(words[9])
                        step_x = int(words[11])
                        self.rows.append((x, y, count_x, count_y, step_x))
                    elif words[0] == "TRACKS":
                        self.tracks.setdefault((words[1], words[8]), (int(words[2]), int(words[6])))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                else:
                    sections[name].append(line)
        for text in statements(sections.get("COMPONENTS", [])):
            match = re.match(r"- (\S+) (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(h) for h in halo.groups()) if halo else None,
            }
        for text in statements(sections.get("PINS", [])):
            name = text.split()[1]
            net = re.search(r"\+ NET (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            self.pins[name] = {
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "",
                "layers": [entry[0] for entry in layers],
                "rects": [tuple(int(v) for v in entry[1:]) for entry in layers],
                "places": [(int(p[1]), int(p[2])) for p in place],
            }
        for text in statements(sections.get("NETS", [])):
            name = text.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            routed = re.findall(r"(?:ROUTED|NEW) (\S+)", text)
            self.nets[name] = {"connections": connections, "layers": set(routed)}
        for text in statements(sections.get("SPECIALNETS", [])):
            name = text.split()[1]
            use = re.search(r"\+ USE (\S+)", text)
            routed = re.findall(r"(?:ROUTED|NEW) (\S+)", text)
            self.special[name] = {"use": use.group(1) if use else "", "layers": set(routed)}

    def um(self, value):
        return value / self.units

    def core(self):
        """Core box as the extent of the rows."""
        boxes = [(x, y, x + count_x * step_x, y) for x, y, count_x, count_y, step_x in self.rows]
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, item, text):
        self.failures.append((item, text))

    def note(self, text):
        self.notes.append(text)


def read_views(platform):
    lef = Lef()
    files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    for path in files:
        lef.read(path)
    return lef


def row_height(lef, design):
    if lef.site:
        return round(lef.site[1] * design.units)
    return 270


def core_box(design, lef):
    core = design.core()
    if core is None:
        return None
    return (core[0], core[1], core[2], core[3] + row_height(lef, design))


def area_figures(design, lef):
    cells = macros = taps = 0.0
    for component in design.components.values():
        master = lef.masters.get(component["master"])
        if master is None:
            raise SystemExit(f"check_floorplan: no LEF view of {component['master']}")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            taps += width * height
        else:
            cells += width * height
    return cells, macros, taps


def check_outline(check, design, lef):
    core = core_box(design, lef)
    if core is None:
        check.fail("outline", "no rows in the placed DEF")
        return None
    width = design.um(core[2] - core[0])
    height = design.um(core[3] - core[1])
    die = design.die
    check.note(f"core {width:.3f} x {height:.3f} um, die {design.um(die[2] - die[0]):.3f} x {design.um(die[3] - die[1]):.3f} um")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        check.fail("outline", f"core is {width:.3f} x {height:.3f} um, aspect {width / height:.4f}, not 3:2 west to east")
    die_size = (design.um(die[2] - die[0]), design.um(die[3] - die[1]))
    if (round(width, 3), round(height, 3)) != FROZEN_CORE or tuple(round(v, 3) for v in die_size) != FROZEN_DIE:
        check.fail("outline", f"core {width:.3f} x {height:.3f} um and die {die_size[0]:.3f} x {die_size[1]:.3f} um, "
                              f"not the frozen core {FROZEN_CORE[0]} x {FROZEN_CORE[1]} and die {FROZEN_DIE[0]} x {FROZEN_DIE[1]}")
    return core


def check_utilization(check, start, lef):
    core = core_box(start, lef)
    if core is None:
        check.fail("utilization", f"{start.path} has no rows")
        return
    cells, macros, taps = area_figures(start, lef)
    area = start.um(core[2] - core[0]) * start.um(core[3] - core[1])
    utilization = 100.0 * (cells + macros) / area
    check.note(f"starting utilization {utilization:.2f} % (cells {cells:.1f} um2, macros {macros:.1f} um2, "
                f"{100.0 * (cells + macros + taps) / area:.2f} % with taps)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        check.fail("utilization", f"starting utilization {utilization:.2f} %, planned {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def transformed(component, master, design):
    """Placed box of a macro and the side that its signal pins face."""
    width = round(master["size"][0] * design.units)
    height = round(master["size"][1] * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    xs = [(r[0] + r[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    side = "west" if xs and max(xs) < master["size"][0] / 2 else "east" if xs and min(xs) > master["size"][0] / 2 else "other"
    if component["orient"] in ("FN", "S"):
        side = {"west": "east", "east": "west"}.get(side, side)
    elif component["orient"] not in ("N", "FS"):
        side = "other"
    return box, side


def check_macros(check, design, lef, core):
    site = round(lef.site[0] * design.units) if lef.site else 54
    blocks = {name: c for name, c in design.components.items()
              if lef.masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if len(blocks) != len(MACROS):
        check.fail("macro position", f"{len(blocks)} macros in the design, {len(MACROS)} planned")
    placed = {}
    for name, column, orient, index in MACROS:
        pattern = re.compile("^" + re.escape(name) + r"([./]|$)")
        found = [n for n in blocks if pattern.match(n)]
        if len(found) != 1:
            check.fail("macro position", f"{name} matches {len(found)} macros")
            continue
        component = blocks[found[0]]
        master = lef.masters[component["master"]]
        if component["x"] is None or component["status"] not in ("FIXED", "COVER"):
            check.fail("macro position", f"{name} is {component['status']}, not fixed")
            continue
        box, side = transformed(component, master, design)
        placed[name] = (box, side, column, index, component)
        if component["orient"] != orient:
            check.fail("macro orientation", f"{name} is {component['orient']}, planned {orient}")
        if (box[0] - core[0]) % site and column not in ABUTTED:
            check.fail("macro position", f"{name} x {design.um(box[0]):.3f} is off the site grid")
        pins = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
        track = design.tracks.get(("Y", "M4"))
        if pins and track:
            centre = box[1] + round((pins[0][1] + pins[0][3]) / 2 * design.units)
            if (centre - track[0]) % track[1]:
                check.fail("macro position", f"{name} pins are off the M4 tracks")
        halo = component["halo"]
        if not halo or min(halo) <= 0:
            check.fail("keep-out", f"{name} has no halo")
        else:
            grown = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
            for x, y, count_x, count_y, step_x in design.rows:
                row = (x, y, x + count_x * step_x, y + row_height(lef, design))
                if row[0] < grown[2] and row[2] > grown[0] and row[1] < grown[3] and row[3] > grown[1]:
                    check.fail("keep-out", f"a row at y {design.um(y):.3f} enters the keep-out of {name}")
                    break

    # columns: extent, pin side and stack
    columns = []
    for column, _, names in COLUMNS:
        stack = sorted((item for item in placed.values() if item[2] == column), key=lambda item: item[3])
        if not stack:
            continue
        sides = {item[1] for item in stack}
        left = min(item[0][0] for item in stack)
        right = max(item[0][2] for item in stack)
        columns.append((column, names, left, right, sides.pop() if len(sides) == 1 else "other", stack))
        top = core[3]
        stacked = 0
        for box, side, _, index, component in stack:
            want = top if top == core[3] else top - round(STACK_GAP_UM * design.units)
            if box[3] != want:
                what = "north core edge" if index == 0 else f"{STACK_GAP_UM * 1000:.0f} nm below the macro above"
                check.fail("macro position", f"{names[index]} top at {design.um(box[3]):.3f}, not {what} at {design.um(want):.3f}")
            top = box[1]
            stacked += box[3] - box[1]
            if side == "other":
                check.fail("macro orientation", f"{names[index]} pins face no side")

        # column height against the core
        height = design.um(stacked)
        below = design.um(top - core[1])
        check.note(f"column {column}: {height:.1f} um of macros, {below:.1f} um of rows below, core {design.um(core[3] - core[1]):.3f} um high")
        if height > MOST_STACK_UM + 1e-6:
            check.fail("column height", f"column {column} stacks {height:.1f} um, more than {MOST_STACK_UM}")
        if below < ROWS_BELOW_UM:
            check.fail("column height", f"column {column} leaves {below:.1f} um of rows below it, less than {ROWS_BELOW_UM}")

    # order west to east, the edge columns and abutment
    planned = [column for column, _, _ in COLUMNS]
    if columns and columns[0][0] == planned[0] and columns[0][2] != core[0]:
        check.fail("macro position", f"column {planned[0]} at x {design.um(columns[0][2]):.3f}, not on the west core edge")
    if columns and columns[-1][0] == planned[-1]:
        right = columns[-1][3]
        if right > core[2] or core[2] - right >= site:
            check.fail("macro position", f"column {planned[-1]} ends at {design.um(right):.3f}, not on the east core edge")
    for before, after in zip(columns, columns[1:]):
        if after[0] in ABUTTED:
            if after[2] != before[3]:
                check.fail("macro position", f"column {after[0]} at x {design.um(after[2]):.3f} does not abut {before[0]} at {design.um(before[3]):.3f}")
            if before[4] != "west" or after[4] != "east":
                check.fail("macro orientation", f"columns {before[0]} and {after[0]} abut on a pin edge")
        elif after[2] <= before[3]:
            check.fail("macro position", f"column {after[0]} at x {design.um(after[2]):.3f} is not east of {before[0]}")

    # room in front of every pin edge
    # A bank edge needs a band for its ports, any other pin edge rows for its
    # logic, and a gap that two pin edges face must hold both.
    def need(item):
        return BAND_UM if BANK.match(item[1][0]) else LEAST_ROWS_UM
    for position, item in enumerate(columns):
        if item[4] == "east":
            neighbour = columns[position + 1] if position + 1 < len(columns) else None
            room = (neighbour[2] if neighbour else core[2]) - item[3]
            facing = neighbour is not None and neighbour[4] == "west"
        elif item[4] == "west":
            neighbour = columns[position - 1] if position > 0 else None
            room = item[2] - (neighbour[3] if neighbour else core[0])
            facing = neighbour is not None and neighbour[4] == "east"
        else:
            continue
        wanted = need(item) + (need(neighbour) if facing else 0.0)
        what = f"column {neighbour[0]}" if neighbour else "the core edge"
        if design.um(room) < wanted - 1e-6:
            check.fail("pin escape", f"column {item[0]} pins face {item[4]} onto {design.um(room):.1f} um before {what}, less than {wanted:.0f}")
    return placed


def check_pins(check, design, lef, core, placed):
    die = design.die
    width = core[2] - core[0]
    below = {}
    for edge, column in (("west", COLUMNS[0][0]), ("east", COLUMNS[-1][0])):
        bottoms = [item[0][1] for item in placed.values() if item[2] == column]
        below[edge] = min(bottoms) if bottoms else core[3]
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    where = {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"] or not pin["rects"]:
            check.fail("pin side", f"{name} is not placed")
            continue
        x = pin["places"][0][0] + (pin["rects"][0][0] + pin["rects"][0][2]) // 2
        y = pin["places"][0][1] + (pin["rects"][0][1] + pin["rects"][0][3]) // 2
        near = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(near, key=near.get)
        counts[edge] += 1
        where[name] = (edge, x, y)
        layer = pin["layers"][0]
        if layer not in PIN_LAYERS:
            check.fail("pin layer", f"{name} is on {layer}, not M4 to M7")
        direction = lef.layers.get(layer, {}).get("direction")
        if direction and direction != ("VERTICAL" if edge in ("north", "south") else "HORIZONTAL"):
            check.fail("pin layer", f"{name} on {layer} runs along the {edge} edge")
        plan = [(p, e, s) for p, e, s in PINS if re.match(p, name)]
        if not plan:
            check.fail("pin side", f"{name} has no planned edge")
            continue
        _, planned, stretch = plan[0]
        if edge != planned:
            check.fail("pin side", f"{name} is on the {edge} edge, planned {planned}")
        elif stretch == "below":
            if y >= below[edge]:
                check.fail("pin side", f"{name} at y {design.um(y):.3f} is not below the {edge} macro column")
        else:
            share = (x - core[0]) / width
            if not stretch[0] - 0.01 <= share <= stretch[1] + 0.01:
                check.fail("pin side", f"{name} at x {design.um(x):.3f} is outside its part of the {edge} edge")
    check.note("pins per edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    check_pin_order(check, design, where)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {"M9"}:
            check.fail("routing layers", f"supply pin {name} is on {sorted(set(pin['layers']))}, not M9")


def check_pin_order(check, design, where):
    # the link crosses straight, each output bit at its input bit's height
    bus = re.compile(r"^link_(in|out)_(data|side)\[(\d+)\]$")
    heights = {}
    for name, (edge, x, y) in where.items():
        found = bus.match(name)
        if found:
            heights[(found.group(1), found.group(2), int(found.group(3)))] = y
    for (way, kind, bit), y in sorted(heights.items()):
        if way != "out":
            continue
        partner = heights.get(("in", kind, bit))
        if partner is None:
            check.fail("pin order", f"link_out_{kind}[{bit}] has no link_in_{kind}[{bit}] to face")
        elif partner != y:
            check.fail("pin order", f"link_out_{kind}[{bit}] at y {design.um(y):.3f} faces link_in_{kind}[{bit}] at y {design.um(partner):.3f}")

    # bits of each link bus rise from south to north
    for kind in ("data", "side"):
        bits = sorted((bit, y) for (way, k, bit), y in heights.items() if way == "in" and k == kind)
        for (low, low_y), (high, high_y) in zip(bits, bits[1:]):
            if high_y <= low_y:
                check.fail("pin order", f"link_in_{kind}[{high}] is not north of link_in_{kind}[{low}]")
                break

    # scan pairs from west to east, each input just west of its output
    scan = []
    for chain in range(8):
        for kind in ("in", "out"):
            name = f"scan_{kind}[{chain}]"
            if name in where:
                scan.append((name, where[name][1]))
    for (west, west_x), (east, east_x) in zip(scan, scan[1:]):
        if east_x <= west_x:
            check.fail("pin order", f"{east} at x {design.um(east_x):.3f} is not east of {west}")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        for name, net in design.nets.items():
            for inst, pin in net["connections"]:
                self.pin_net[(inst, pin)] = name
        self.port_net = {name: pin["net"] for name, pin in design.pins.items()}
        self.domains = {}

    def master(self, inst):
        return self.design.components[inst]["master"]

    def direction(self, inst, pin):
        return self.lef.masters.get(self.master(inst), {}).get("pins", {}).get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, {"connections": []})["connections"]:
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def root(self, net, through_gates=True):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "port":
                return ("port", pin)
            master = self.master(inst)
            if BUFFER_CELL.match(master):
                net = self.pin_net.get((inst, "A"))
            elif through_gates and GATE_CELL.match(master):
                net = self.pin_net.get((inst, "CLK"))
            else:
                return (inst, pin)
            if net is None:
                return None
        return None

    def domain(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        if net not in self.domains:
            root = self.root(net) if net else None
            self.domains[net] = root[1] if root and root[0] == "port" else None
        return self.domains[net]

    def reached(self, net):
        """Input pins that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, {"connections": []})["connections"]:
                if inst == "PIN":
                    continue
                if BUFFER_CELL.match(self.master(inst)) and pin == "A":
                    pending.append(self.pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def onward(self, net):
        """Scan elements that a net reaches through buffers: SI pins, lockup D pins and ports."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, {"connections": []})["connections"]:
                if inst == "PIN":
                    if pin.startswith("scan_"):
                        found.append(("port", pin))
                    continue
                master = self.master(inst)
                if SCAN_CELL.match(master) and pin == "SI":
                    found.append((inst, "SI"))
                elif LOCKUP_CELL.match(master) and pin == "D":
                    found.append((inst, "D"))
                elif BUFFER_CELL.match(master) and pin == "A":
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found


def check_chains(check, design, lef):
    netlist = Netlist(design, lef)
    scan_flops = {name for name, c in design.components.items() if SCAN_CELL.match(c["master"])}
    lengths = []
    on_chains = set()
    lockups = 0
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if port_in not in design.pins or port_out not in design.pins:
            check.fail("chains", f"chain {chain} lacks {port_in} or {port_out}")
            continue
        net = netlist.port_net[port_in]
        length = 0
        domain = None
        latched = False
        last = None
        ended = False
        for _ in range(len(scan_flops) + 16):
            onward = [item for item in netlist.onward(net) if item != ("port", port_in)]
            if len(onward) != 1:
                check.fail("chains", f"chain {chain} branches or stops after {length} flops ({len(onward)} successors)")
                break
            inst, pin = onward[0]
            if inst == "port":
                if pin != port_out:
                    check.fail("chains", f"chain {chain} ends on {pin}, not {port_out}")
                ended = True
                break
            if pin == "D":
                latched = True
                lockups += 1
                net = netlist.pin_net.get((inst, "Q"))
                continue
            if inst in on_chains:
                check.fail("chains", f"chain {chain} runs into {inst} a second time")
                break
            on_chains.add(inst)
            length += 1
            flop_domain = netlist.domain(inst)
            if flop_domain not in CLOCKS:
                check.fail("chains", f"{inst} on chain {chain} has no clock port behind it")
            if domain is not None and flop_domain != domain and not latched:
                check.fail("chains", f"chain {chain} passes from {domain} to {flop_domain} at {inst} without a lockup latch")
            domain = flop_domain
            latched = False
            last = inst
            net = netlist.pin_net.get((inst, "QN"))
            if net is None:
                check.fail("chains", f"{inst} on chain {chain} has no QN net")
                break
        if not ended:
            continue
        lengths.append(length)
        if last and SYNC_PATTERN.search(last):
            for inst, pin in netlist.reached(netlist.pin_net.get((last, "QN"))):
                if pin == "D" and inst != last and SYNC_PATTERN.search(inst):
                    check.fail("chains", f"chain {chain} ends on {last}, a synchronizer's first stage")
    if len(lengths) == CHAINS:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else math.inf
        check.note(f"chains {lengths}, spread {spread:.2f} %, {lockups} lockup latches")
        if spread > CHAIN_SPREAD_PCT:
            check.fail("chains", f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f} %")
    missing = scan_flops - on_chains
    if missing:
        check.fail("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def check_layers(check, design, flow):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        with open(path) as text:
            for line in text:
                for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", line):
                    if "set_routing_layers" in line:
                        settings.append((os.path.basename(path), kind, low, high))
    if not settings:
        check.fail("routing layers", f"no set_routing_layers in {flow}")
    for path, kind, low, high in settings:
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            check.fail("routing layers", f"{path} routes {kind} nets on {low}-{high}, beyond M1 to M7")
    for name, net in design.nets.items():
        beyond = net["layers"] - set(SIGNAL_LAYERS)
        if beyond:
            check.fail("routing layers", f"net {name} is routed on {sorted(beyond)}")
    for name, net in design.special.items():
        if net["layers"] & set(SUPPLY_LAYERS) and net["use"] not in ("POWER", "GROUND"):
            check.fail("routing layers", f"special net {name} uses {sorted(net['layers'] & set(SUPPLY_LAYERS))} but carries no supply")
    supplies = [n for n, net in design.special.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies or not all(design.special[n]["layers"] >= set(SUPPLY_LAYERS) for n in supplies):
        check.fail("routing layers", "the supply nets do not reach M8 and M9")


def run(start_path, placed_path, flow, platform):
    for path in (start_path, placed_path):
        if not os.path.isfile(path):
            print(f"check_floorplan: cannot read {path}", file=sys.stderr)
            return 2, []
    lef = read_views(platform)
    if not lef.masters:
        print(f"check_floorplan: no LEF views under {platform}", file=sys.stderr)
        return 2, []
    start = Def(start_path) if start_path != placed_path else None
    placed = Def(placed_path)
    start = start or placed
    check = Check()
    check_utilization(check, start, lef)
    core = check_outline(check, placed, lef)
    if core:
        macros = check_macros(check, placed, lef, core)
        check_pins(check, placed, lef, core, macros)
    check_chains(check, placed, lef)
    check_layers(check, placed, flow)
    for note in check.notes:
        print(note)
    for item, text in check.failures:
        print(f"FAIL {item}: {text}")
    print("floorplan check " + ("FAILED" if check.failures else "passed"))
    return (1 if check.failures else 0), check.failures


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = os.environ.get("PDET_FLOW", os.path.join(root, "build", "flow"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(
        description="Holds the placed design to the floorplan and scan plan; exits 1 on a miss, 2 when it cannot run.")
    parser.add_argument("--start", default=os.path.join(build, "1_swap.def"), help="scan-swapped floorplan DEF")
    parser.add_argument("--placed", default=os.path.join(build, "5_place.def"), help="placed DEF")
    parser.add_argument("--flow", default=os.path.join(root, "flow"), help="folder of the flow's Tcl stages")
    parser.add_argument("--platform", default=platform, help="ASAP7 platform folder")
    parser.add_argument("--selftest", action="store_true",
                        help="run on tests/cases/floorplan_bad, which must fail on every item of its expected.txt")
    args = parser.parse_args()

    if args.selftest:
        case = os.path.join(root, "tests", "cases", "floorplan_bad")
        design = os.path.join(case, "placed.def")
        status, failures = run(design, design, case, args.platform)
        with open(os.path.join(case, "expected.txt")) as text:
            expected = [line.strip() for line in text if line.strip()]
        missed = [item for item in expected if item not in {f[0] for f in failures}]
        if status != 1 or missed:
            print(f"self-test FAILED: status {status}, items not caught: {missed}")
            return 1
        print(f"self-test passed: the bad case fails on {', '.join(expected)}")
        return 0
    status, _ = run(args.start, args.placed, args.flow, args.platform)
    return status


if __name__ == "__main__":
    sys.exit(main())
