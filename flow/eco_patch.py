"""usage: python3 flow/eco_patch.py BASE_NETLIST PATCHED_NETLIST EDITS [--def BASE_DEF] [--limit CELLS] (writes the ECO stage's edit list)"""

import glob
import gzip
import itertools
import os
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

THRESHOLDS = ["LVT", "RVT", "SLVT"]
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
SRAMS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_256x256"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_OUTPUT = "scan_out"
CELL_LIMIT = 150
PATTERNS = 16384
EXHAUSTIVE_INPUTS = 22
SEED = 1


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_pins = set()
        self.evaluate = {}

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(pin in self.evaluate for pin in self.outputs)


def compile_function(text, inputs):
    """A liberty function as Python over integers used as bit vectors; full is the all-ones vector."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = f"(full^{unary()})"
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            value = "full"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = f"(full^{value})"
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{unary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value}^{both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    source = either()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, full: {source}")


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if header:
                kind, name = header.groups()
                if kind == "cell":
                    cell = masters.setdefault(name, Master(name))
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell:
                    cell.sequential = True
                stack.append((kind, name))
            elif re.match(r"(statetable|clock_gating_integrated_cell)\b", stripped) and cell:
                cell.sequential = True
            elif cell and stack and stack[-1][0] in ("pin", "bus"):
                pin = stack[-1][1]
                direction = re.match(r"direction\s*:\s*(\w+)", stripped)
                function = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if direction and direction.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction and direction.group(1) == "output" and pin not in cell.outputs:
                    cell.outputs.append(pin)
                if function:
                    cell.functions[pin] = function.group(1)
                if re.match(r"clock\s*:\s*true", stripped):
                    cell.clock_pins.add(pin)
            quoted = re.sub(r"\"[^\"]*\"", "", stripped)
            for _ in range(quoted.count("{") - (1 if header else 0)):
                stack.append(("", ""))
            for _ in range(quoted.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None


def read_libraries():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    nldm = Path(platform) / "lib" / "NLDM"
    masters = {}
    for vt in THRESHOLDS:
        for group in GROUPS:
            for path in sorted(glob.glob(str(nldm / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))):
                read_liberty(path, masters)
    for sram in SRAMS:
        read_liberty(str(nldm / f"{sram}.lib"), masters)
    if not masters:
        sys.exit(f"no liberty found under {nldm}")
    for master in masters.values():
        if master.sequential:
            continue
        try:
            for pin in master.outputs:
                master.evaluate[pin] = compile_function(master.functions[pin], master.inputs)
        except KeyError:
            # a function of internal state marks a sequential cell
            master.sequential = True
    return masters


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.renamed = {}


def odb_name(token):
    """Escaped verilog names keep their brackets escaped, as the database stores them."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def read_netlist(path, masters):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", "", text, flags=re.M)
    tokens = re.findall(r"\\\S+|\d+'[bB][01]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:=]", text)
    netlist = Netlist(path)
    widths = {}
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return [f"1'b{token[-1]}"]
        if tokens[position] == "[":
            if tokens[position + 2] != "]":
                sys.exit(f"{path}: part select of {token} is not read")
            position += 3
            return [f"{odb_name(token)}[{tokens[position - 2]}]"]
        name = odb_name(token)
        if widths.get(name, 1) > 1:
            sys.exit(f"{path}: whole bus {name} on a pin is not read")
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            high = low = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = odb_name(tokens[position])
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
                    widths[name] = len(bits)
                    if token == "input":
                        netlist.inputs.update(bits)
                    elif token == "output":
                        netlist.outputs.update(bits)
                position += 1
            position += 1
        elif token == "assign":
            sys.exit(f"{path}: assign statements are not read")
        else:
            master_name = token
            name = odb_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = expression()
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    position += 1
            position += 2
            master = masters.get(master_name)
            if master is None:
                if not PHYSICAL.match(master_name):
                    sys.exit(f"{path}: no liberty for {master_name}")
                continue
            netlist.cells[name] = (master_name, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in master.outputs:
                    if net in netlist.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


def read_locations(path):
    """Placed location of every cell in a DEF, fillers and taps left out."""
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    locations = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, flags=re.M):
        name, master, x, y = match.groups()
        if not PHYSICAL.match(master):
            locations[name] = (int(x), int(y))
    return locations


# simulation

def leaf_key(netlist, net):
    """Name of a cone input, equal in both netlists for the same port or register pin."""
    if net.startswith("1'b"):
        return None
    if net in netlist.inputs:
        return ("port", net)
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        return ("cell", netlist.renamed.get(cell, cell), pin)
    return ("undriven", netlist.path, net)


def gate_inputs(netlist, masters, net):
    """Input nets of the combinational cell that drives a net, or None at a cone input."""
    if net not in netlist.driver:
        return None
    cell, _pin = netlist.driver[net]
    master_name, pins = netlist.cells[cell]
    master = masters[master_name]
    if not master.combinational:
        return None
    missing = [pin for pin in master.inputs if pin not in pins]
    if missing:
        sys.exit(f"{netlist.path}: {cell} leaves {', '.join(missing)} open")
    return [pins[pin] for pin in master.inputs]


def simulate(netlist, masters, leaf_value, full, nets=None):
    """Value of every net (or of the cones of the given nets) under one set of cone inputs."""
    values = {}
    starts = nets if nets is not None else list(set(netlist.driver) | set(netlist.loads))
    for start in starts:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            children = gate_inputs(netlist, masters, net)
            if children is None:
                if net.startswith("1'b"):
                    values[net] = full if net.endswith("1") else 0
                else:
                    values[net] = leaf_value(leaf_key(netlist, net))
            elif expanded:
                cell, pin = netlist.driver[net]
                master = masters[netlist.cells[cell][0]]
                values[net] = master.evaluate[pin]([values[child] for child in children], full)
            else:
                stack.append((net, True))
                stack.extend((child, False) for child in children if child not in values)
    return values


def random_inputs(seed):
    """Random cone inputs, a quarter each at one-probability 1/2, 1/4, 3/4 and 1/16."""
    cache = {}
    quarter = PATTERNS // 4

    def value(key):
        if key not in cache:
            local = random.Random(f"{seed}:{key}")
            words = [local.getrandbits(quarter) for _ in range(4)]
            cache[key] = (words[0]
                          | (words[1] & words[2]) << quarter
                          | (words[1] | words[2]) << 2 * quarter
                          | (words[0] & words[1] & words[2] & words[3]) << 3 * quarter)
        return cache[key]

    return value


def support(netlist, masters, net):
    """Cone inputs of a net and the nets of its cone, nearest first."""
    inputs = set()
    order = []
    seen = {net}
    queue = deque([net])
    while queue:
        current = queue.popleft()
        order.append(current)
        children = gate_inputs(netlist, masters, current)
        if children is None:
            key = leaf_key(netlist, current)
            if key:
                inputs.add(key)
            continue
        for child in children:
            if child not in seen:
                seen.add(child)
                queue.append(child)
    return inputs, order


def endpoints(netlist, masters):
    """Data inputs of registers, clock gates and macros, and output ports."""
    found = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.combinational:
            continue
        for pin, net in pins.items():
            bus = pin.split("[")[0]
            if bus in master.inputs and bus not in master.clock_pins:
                found[(name, pin)] = net
    # stitching rewires the scan outputs, so they are not compared
    for port in netlist.outputs:
        if port.split("[")[0] != SCAN_OUTPUT:
            found[("port", port)] = port
    return found


def main():
    arguments = sys.argv[1:]
    options = {"--limit": str(CELL_LIMIT), "--def": None}
    for option in options:
        if option in arguments:
            index = arguments.index(option)
            options[option] = arguments[index + 1]
            del arguments[index:index + 2]
    limit = int(options["--limit"])
    if len(arguments) != 3:
        sys.exit(__doc__)
    base_path, patched_path, edits_path = arguments

    masters = read_libraries()
    base = read_netlist(base_path, masters)
    locations = read_locations(options["--def"]) if options["--def"] else {}
    patched = read_netlist(patched_path, masters)

    # The nets of both netlists are simulated on the same random inputs. Equal
    # values mark candidates only, and every rebuilt cone is checked below.
    full = (1 << PATTERNS) - 1
    inputs = random_inputs(SEED)
    base_values = simulate(base, masters, inputs, full)
    patched_values = simulate(patched, masters, inputs, full)
    by_value = defaultdict(list)
    for net, value in base_values.items():
        by_value[value].append(net)

    # endpoints whose logic differs
    base_ends = endpoints(base, masters)
    patched_ends = endpoints(patched, masters)
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key in base_ends and patched_values[net] != base_values[base_ends[key]]:
            changed.append(key)
    absent = sorted(key for key in patched_ends if key not in base_ends)
    print(f"eco_patch: {sum(1 for key in patched_ends if key in base_ends)} endpoints compared "
          f"on {PATTERNS} random patterns, {len(changed)} differ")
    for cell, pin in changed:
        print(f"  {cell.replace(chr(92), '')} {pin}")

    # copy the patched cones, reusing every base net of equal value
    # With the base DEF, the net whose driver lies nearest the register is taken.
    def buffered(net):
        children = gate_inputs(base, masters, net)
        if children is None or len(children) != 1:
            return False
        return base_values[net] == base_values[children[0]]

    new_cells = {}
    new_nets = {}
    flops = []
    lines = []
    counter = itertools.count(1)

    def clock_source(net):
        """Port or clock gate behind a clock net, looking through buffers and inverters."""
        while net not in patched.inputs:
            children = gate_inputs(patched, masters, net)
            if children is None or len(children) != 1:
                if net not in patched.driver:
                    sys.exit(f"eco_patch: clock net {net} has no driver")
                return f"cell:{patched.driver[net][0]}"
            net = children[0]
        return net

    def pick(value, near):
        candidates = by_value[value]
        anchor = locations.get(near[0]) if locations else None
        if anchor:
            def distance(net):
                driver = base.driver.get(net)
                place = locations.get(driver[0]) if driver else None
                if place is None:
                    return float("inf")
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return min(candidates, key=lambda net: (distance(net), len(base.loads.get(net, [])), net))
        for net in near[1]:
            if base_values.get(net) == value:
                return net
        roots = [net for net in candidates if not buffered(net)] or candidates
        return min(roots, key=lambda net: (len(base.loads.get(net, [])), net))

    def build(net, near):
        value = patched_values[net]
        if value in by_value:
            return pick(value, near)
        if net in new_nets:
            return new_nets[net]
        if net not in patched.driver:
            sys.exit(f"eco_patch: {net} of the patched netlist has no equal in the base and no driver")
        cell, _pin = patched.driver[net]
        master_name, pins = patched.cells[cell]
        master = masters[master_name]
        name = new_cells.get(cell)
        if name is None:
            name = f"eco_{next(counter)}"
            new_cells[cell] = name
            lines.append(f"cell {name} {master_name}")
            if not master.combinational:
                flops.append((cell, name))
            for pin in master.outputs:
                if pins.get(pin) and patched_values[pins[pin]] not in by_value:
                    new_nets[pins[pin]] = f"{name}_{pin}"
                    lines.append(f"net {name}_{pin}")
                    lines.append(f"connect {name} {pin} {name}_{pin}")
            for pin in master.inputs:
                if pin in master.clock_pins:
                    lines.append(f"clock {name} {pin} {clock_source(pins[pin])}")
                else:
                    lines.append(f"connect {name} {pin} {build(pins[pin], near)}")
        return new_nets[net]

    reconnected = []
    for key in changed:
        cell, pin = key
        if cell == "port":
            sys.exit(f"eco_patch: output {pin} changed, and the ports are frozen")
        _inputs, cone = support(base, masters, base_ends[key])
        target = build(patched_ends[key], (cell, cone))
        lines.append(f"reconnect {cell} {pin} {target}")
        reconnected.append((key, target))
    absent = [key for key in absent if key[0] not in new_cells]
    if absent:
        sys.exit(f"eco_patch: {len(absent)} inputs of registers, macros or ports of the patched netlist have no "
                 f"counterpart in the base and feed no changed register, such as {' '.join(absent[0])}")

    # the base with the edits, against the patched netlist
    # Cones of up to EXHAUSTIVE_INPUTS inputs are compared on every input
    # combination, larger ones on fresh random patterns. The equivalence check
    # of the finished netlist is the proof for those.
    edited = Netlist("edited")
    edited.cells = dict(base.cells)
    edited.driver = dict(base.driver)
    edited.inputs = base.inputs
    for cell, name in new_cells.items():
        master_name, pins = patched.cells[cell]
        local = {}
        for line in lines:
            words = line.split()
            if words[0] in ("connect", "clock") and words[1] == name:
                local[words[2]] = words[3]
        edited.cells[name] = (master_name, local)
        edited.renamed[name] = cell
        for pin, net in local.items():
            if pin in masters[master_name].outputs:
                edited.driver[net] = (name, pin)
    for key, target in reconnected:
        left, _ = support(edited, masters, target)
        right, _ = support(patched, masters, patched_ends[key])
        names = sorted(left | right)
        if len(names) <= EXHAUSTIVE_INPUTS:
            rows = 1 << len(names)
            every = (1 << rows) - 1
            columns = {}
            for index, name in enumerate(names):
                block = ((1 << (1 << index)) - 1) << (1 << index)
                columns[name] = block * (every // ((1 << (2 << index)) - 1))
            value = columns.__getitem__
        else:
            every = full
            value = random_inputs(SEED + 1)
        mine = simulate(edited, masters, value, every, [target])[target]
        theirs = simulate(patched, masters, value, every, [patched_ends[key]])[patched_ends[key]]
        if mine != theirs:
            sys.exit(f"eco_patch: the rebuilt cone of {key[0]} differs from the patched netlist")
        print(f"  {key[0].replace(chr(92), '')}: {len(names)} cone inputs, equal on "
              f"{'every combination' if len(names) <= EXHAUSTIVE_INPUTS else f'{PATTERNS} fresh random patterns'}")

    # base cells that only fed the old cones
    loads = {net: len(base.loads.get(net, [])) + (net in base.outputs) for net in base_values}
    for line in lines:
        words = line.split()
        if words[0] == "connect" and words[3] in loads:
            loads[words[3]] += 1
    for key, _target in reconnected:
        loads[base_ends[key]] -= 1
    dead = set()
    queue = deque(base_ends[key] for key, _target in reconnected)
    while queue:
        net = queue.popleft()
        if loads.get(net, 1) > 0 or gate_inputs(base, masters, net) is None:
            continue
        cell, _pin = base.driver[net]
        master_name, pins = base.cells[cell]
        if cell in dead or any(loads.get(pins[pin], 0) > 0 for pin in masters[master_name].outputs if pin in pins):
            continue
        dead.add(cell)
        for pin in masters[master_name].inputs:
            loads[pins[pin]] -= 1
            queue.append(pins[pin])

    Path(edits_path).write_text("\n".join(lines) + "\n")
    by_master = defaultdict(int)
    for cell in new_cells:
        by_master[patched.cells[cell][0]] += 1
    print(f"eco_patch: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(reconnected)} pins reconnected, "
          f"{len(dead)} base cells left without loads")
    for master_name, count in sorted(by_master.items()):
        print(f"  {count:4d} {master_name}")
    for cell in sorted(dead):
        print(f"  unloaded {cell.replace(chr(92), '')} {base.cells[cell][0]}")
    if flops:
        print(f"eco_patch: {len(flops)} new flops: {', '.join(cell for cell, _name in flops)}")
    print(f"eco_patch: wrote {edits_path}")
    if len(new_cells) > limit:
        sys.exit(f"eco_patch: {len(new_cells)} new cells is over {limit}")


if __name__ == "__main__":
    main()
