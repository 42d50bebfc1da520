"""usage: python3 flow/metal_patch.py cone BASE_NETLIST PATCHED_NETLIST BASE_DEF FOLDER
       python3 flow/metal_patch.py bind MAPPED BASE_NETLIST BASE_DEF OUT"""

import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

SPARE_TYPES = {
    "NAND2x1": "nand2",
    "NOR2x1": "nor2",
    "INVx1": "inv",
    "AOI21x1": "aoi21",
    "OAI21x1": "oai21",
    "XOR2x1": "xor2",
    "BUFx2": "buf",
}
SPARE_VT = "L"
TAP_LIMIT = 30000
SPARE_NAME = re.compile(r"^(spare\d+)_(nand2|nor2|inv|aoi21|oai21|xor2|buf)(_\d+)?$")


# The change is sought as a mask on each changed register's input: its new
# value is the old one and a base net, or the old one and not a base net, the
# net with a pin nearest the register.
# The old cone then stays as it is, and the change takes two gates a register
# at most. Random patterns only find the candidates; the final netlist is
# proved equal to the patched RTL.
def write_cone(base_path, patched_path, def_path, folder):
    masters = eco_patch.read_libraries()
    base = eco_patch.read_netlist(base_path, masters)
    patched = eco_patch.read_netlist(patched_path, masters)
    locations = eco_patch.read_locations(def_path)
    full = (1 << eco_patch.PATTERNS) - 1
    inputs = eco_patch.random_inputs(eco_patch.SEED)
    base_values = eco_patch.simulate(base, masters, inputs, full)
    patched_values = eco_patch.simulate(patched, masters, inputs, full)
    base_ends = eco_patch.endpoints(base, masters)
    patched_ends = eco_patch.endpoints(patched, masters)
    changed = sorted(key for key, net in patched_ends.items()
                     if key in base_ends and patched_values[net] != base_values[base_ends[key]])
    if not changed:
        sys.exit("metal_patch: no register input differs")

    # distance from a register to the nearest pin of a net, where a tap is short
    def distance(net, place):
        cells = [base.driver[net][0]] + [cell for cell, _ in base.loads.get(net, [])]
        spots = [locations[cell] for cell in cells if cell in locations]
        if not spots:
            return float("inf")
        return min(abs(spot[0] - place[0]) + abs(spot[1] - place[1]) for spot in spots)

    masks = []
    for cell, pin in changed:
        old_net = base_ends[(cell, pin)]
        old = base_values[old_net]
        new = patched_values[patched_ends[(cell, pin)]]
        candidates = []
        for net, value in base_values.items():
            if net == old_net or net.startswith("1'b") or net not in base.driver:
                continue
            if old & value == new:
                candidates.append((net, False))
            elif old & ~value & full == new:
                candidates.append((net, True))
        if not candidates:
            sys.exit(f"metal_patch: {cell} {pin} is no mask of its old input")
        place = locations.get(cell, (0, 0))
        net, inverted = min(candidates, key=lambda item: (distance(item[0], place), item[0]))
        masks.append((cell, pin, old_net, net, inverted))
        print(f"metal_patch: {cell.replace(chr(92), '')} {pin} = old input "
              f"{'and not' if inverted else 'and'} {net.replace(chr(92), '')}")

    nets = sorted({mask[2] for mask in masks} | {mask[3] for mask in masks})
    ports = {net: f"in_{index}" for index, net in enumerate(nets)}
    lines = ["module metal_cone ("]
    declarations = [f"    input {ports[net]}" for net in nets]
    declarations += [f"    output out_{index}" for index in range(len(masks))]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for index, (cell, pin, old_net, net, inverted) in enumerate(masks):
        lines.append(f"    assign out_{index} = {ports[old_net]} & {'~' if inverted else ''}{ports[net]};")
    lines.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    Path(folder, "cone.v").write_text("\n".join(lines) + "\n")
    with open(Path(folder, "cone_ports.txt"), "w") as table:
        for net in nets:
            table.write(f"input {ports[net]} {net}\n")
        for index, (cell, pin, *_) in enumerate(masks):
            table.write(f"output out_{index} {cell} {pin}\n")
    write_spare_liberty(Path(folder, "spare_cells.lib"))
    print(f"metal_patch: {len(masks)} register inputs masked, {len(nets)} cone inputs")


def write_spare_liberty(path):
    """A run-time Liberty with only the spare gates, so that synthesis maps onto nothing else."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    nldm = Path(platform) / "lib" / "NLDM"
    wanted = {f"{name}_ASAP7_75t_{SPARE_VT}" for name in SPARE_TYPES}
    header = None
    blocks = []
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[SPARE_VT]
    for group in ("INVBUF", "SIMPLE", "AO", "OA"):
        source = sorted(glob.glob(str(nldm / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))[0]
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)]
        if header is None:
            header = text[:starts[0].start()]
        for match in starts:
            if match.group(1) not in wanted:
                continue
            depth = 0
            position = match.end() - 1
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            blocks.append(text[match.start():position + 1])
            wanted.discard(match.group(1))
    if wanted:
        sys.exit(f"metal_patch: no liberty for {sorted(wanted)}")
    header = re.sub(r"library\s*\(\s*\"?\w+\"?\s*\)", "library (pdet_spares)", header, count=1)
    path.write_text(header + "\n".join(blocks) + "\n}\n")


# mapped netlist: gates and the nets on their pins, assigns as aliases
def read_mapped(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    aliases = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    gates = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body)}
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if kind not in SPARE_TYPES:
            sys.exit(f"metal_patch: {path} maps to {master}, which is no spare type")
        gates.append((name.lstrip("\\"), kind, pins))
    return gates, aliases


def bind(mapped_path, base_netlist, base_def, out_path):
    folder = Path(mapped_path).parent
    port_net = {}
    register_of = {}
    for line in Path(folder, "cone_ports.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "input":
            port_net[words[1]] = words[2]
        else:
            register_of[words[1]] = (words[2], words[3])
    gates, aliases = read_mapped(mapped_path)
    masters = eco_patch.read_libraries()
    base = eco_patch.read_netlist(base_netlist, masters)
    locations = eco_patch.read_locations(base_def)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # nets of the change: cone inputs keep their base names, the rest are new
    new_net = {}
    for name, kind, pins in gates:
        for pin, net in pins.items():
            net = resolve(net)
            if net not in port_net and net not in new_net:
                new_net[net] = f"metal_net{len(new_net)}"

    def real(net):
        net = resolve(net)
        return port_net.get(net, new_net.get(net))

    # places: every pin of a cone input, and the registers that the cone feeds
    pin_places = defaultdict(list)
    for net in port_net.values():
        for cell, _ in [base.driver[net]] if net in base.driver else []:
            if cell in locations:
                pin_places[net].append(locations[cell])
        for cell, _ in base.loads.get(net, []):
            if cell in locations:
                pin_places[net].append(locations[cell])
    register_place = {}
    for port, (cell, pin) in register_of.items():
        if cell not in locations:
            sys.exit(f"metal_patch: register {cell} has no place in {base_def}")
        register_place[real(port)] = locations[cell]

    # registers that each gate feeds
    def registers_of(name, seen=()):
        found = []
        output = next(real(net) for pin, net in gates_by_name[name][1].items() if pin == "Y")
        if output in register_place:
            found.append(register_place[output])
        for other, _, pins in gates:
            if other not in seen and other != name and any(real(n) == output for p, n in pins.items() if p != "Y"):
                found += registers_of(other, seen + (name,))
        return found
    gates_by_name = {name: (kind, pins) for name, kind, pins in gates}

    # free spares by type
    spares = defaultdict(list)
    for cell, (master, pins) in base.cells.items():
        match = SPARE_NAME.match(cell)
        if not match:
            continue
        outputs = [net for pin, net in pins.items() if pin in masters[master].outputs]
        if any(base.loads.get(net) for net in outputs):
            continue
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if cell in locations:
            spares[kind].append((cell, locations[cell]))

    # A gate aims at the registers that it feeds, and at the nearest pin of
    # each base net that it reads, so that a tapped net is met where its wires
    # already run. Gates nearest their registers are bound first, each to the
    # nearest free spare of its type.
    def target(name):
        anchors = registers_of(name)
        anchor = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        points = [anchor]
        for pin, net in gates_by_name[name][1].items():
            net = real(net)
            if pin != "Y" and pin_places.get(net):
                points.append(min(pin_places[net], key=lambda p: abs(p[0] - anchor[0]) + abs(p[1] - anchor[1])))
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)), anchor

    binding = {}
    bound_place = {}
    lines = []
    depth = {}
    def level(name):
        if name not in depth:
            output = next(real(net) for pin, net in gates_by_name[name][1].items() if pin == "Y")
            readers = [other for other, _, pins in gates if any(real(n) == output for p, n in pins.items() if p != "Y")]
            depth[name] = 0 if not readers else 1 + min(level(other) for other in readers)
        return depth[name]
    for name, kind, pins in sorted(gates, key=lambda gate: (level(gate[0]), gate[0])):
        aim, anchor = target(name)
        free = spares[kind]
        if not free:
            sys.exit(f"metal_patch: no free spare {kind} is left for {name}")
        chosen = min(free, key=lambda item: (math.hypot(item[1][0] - aim[0], item[1][1] - aim[1]), item[0]))
        free.remove(chosen)
        binding[name] = chosen[0]
        bound_place[name] = chosen[1]
        distance = math.hypot(chosen[1][0] - anchor[0], chosen[1][1] - anchor[1]) / 1000
        lines.append(f"# {name} {kind} -> {chosen[0]} at {chosen[1][0] / 1000:.2f} {chosen[1][1] / 1000:.2f}, "
                     f"{distance:.1f} um from its registers")
    # A base net tapped far from its pins gets a spare buffer at the pin
    # nearest the gate, so that its driver does not see the long wire.
    def apart(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    taps = {}
    for name, kind, pins in gates:
        here = bound_place[name]
        for pin, net in sorted(pins.items()):
            net = real(net)
            if pin == "Y" or not pin_places.get(net):
                continue
            nearest = min(pin_places[net], key=lambda place: apart(place, here))
            if apart(nearest, here) <= TAP_LIMIT:
                continue
            free = spares["BUFx2"]
            if not free:
                sys.exit(f"metal_patch: no free spare buffer is left for {net}")
            chosen = min(free, key=lambda item: (apart(item[1], nearest), item[0]))
            free.remove(chosen)
            taps[(name, pin)] = (chosen[0], net, f"metal_tap{len(taps)}")
            lines.append(f"# tap of {net} for {name}: {chosen[0]} at {chosen[1][0] / 1000:.2f} "
                         f"{chosen[1][1] / 1000:.2f}, {apart(chosen[1], nearest) / 1000:.1f} um from its pin, "
                         f"{apart(chosen[1], here) / 1000:.1f} um from the gate")

    for name, kind, pins in gates:
        lines.append(f"use {binding[name]}")
    for buffer, _, _ in taps.values():
        lines.append(f"use {buffer}")
    for net in sorted(new_net.values(), key=lambda text: int(text[9:])):
        lines.append(f"net {net}")
    for _, _, net in taps.values():
        lines.append(f"net {net}")
    for buffer, net, tap in taps.values():
        lines.append(f"connect {buffer} A {net}")
        lines.append(f"connect {buffer} Y {tap}")
    for name, kind, pins in gates:
        for pin, net in sorted(pins.items()):
            target = taps[(name, pin)][2] if (name, pin) in taps else real(net)
            lines.append(f"connect {binding[name]} {pin} {target}")
    for port, (cell, pin) in sorted(register_of.items(), key=lambda item: int(item[0][4:])):
        lines.append(f"reconnect {cell} {pin} {real(port)}")
    left = {kind: len(free) for kind, free in spares.items()}
    used = {kind: sum(1 for gate in gates if gate[1] == kind) for kind in SPARE_TYPES}
    used["BUFx2"] += len(taps)
    lines.append("# spares used " + ", ".join(f"{kind} {used[kind]}" for kind in SPARE_TYPES))
    lines.append("# spares left " + ", ".join(f"{kind} {left.get(kind, 0)}" for kind in SPARE_TYPES))
    Path(out_path).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "cone" and len(sys.argv) == 6:
        write_cone(*sys.argv[2:])
    elif len(sys.argv) >= 2 and sys.argv[1] == "bind" and len(sys.argv) == 6:
        bind(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
