#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 8
PATTERN_CYCLES = 320
WALKING_CYCLES = 40

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# combinational kit cells, read as they are
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.parse()

    def parse(self):
        statement = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\((.*)\))?\s*$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
        declaration = re.compile(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", re.S)
        start = 0
        for end in (match.start() for match in re.finditer(";", self.text)):
            body = self.text[start:end]
            span = (start, end)
            start = end + 1
            words = body.split()
            if not words or words[0] in ("module", "wire", "endmodule"):
                continue
            if words[0] in ("input", "output", "inout"):
                found = declaration.match(body)
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    bits = [f"{found.group(5)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [found.group(5)]
                self.ports[found.group(5)] = (found.group(1), bits)
                continue
            found = statement.match(body)
            if not found:
                sys.exit(f"scan: statement not understood: {body.strip()[:80]}")
            cell, name, connections = found.groups()
            pins = dict(pin.findall(connections or ""))
            self.instances[name] = {"cell": VT_SUFFIX.sub("", cell), "pins": pins, "span": span}
            for pin_name, net in pins.items():
                nets = net.strip("{}").split(",") if net.startswith("{") else [net]
                for bit in (item.strip() for item in nets):
                    if bit:
                        self.loads.setdefault(bit, []).append((name, pin_name))

    def cell(self, name):
        return self.instances[name]["cell"]

    def scan_flops(self):
        return [name for name, item in self.instances.items() if SCAN_FLOP.match(item["cell"])]

    def next_elements(self, net):
        """chain elements fed by a net, through buffers and inverters"""
        found = []
        seen = set()
        frontier = [(net, 0)]
        out_bits = set(self.ports.get("scan_out", ("", []))[1])
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_bits:
                found.append(("port", current, inverted))
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", name, inverted))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.instances[name]["pins"].get("Y")
                    if output:
                        frontier.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found


def trace(netlist):
    chains = []
    faults = []
    owner = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "lockups": 0, "inverted": 0, "end": None}
        net = f"scan_in[{index}]"
        while True:
            found = netlist.next_elements(net)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(item[1] for item in found)
                faults.append(f"chain {index}: {net} after {len(chain['flops'])} flops feeds {what}")
                break
            kind, name, inverted = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = name
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index}: scan_in[{index}] reaches {name}")
                break
            if name in owner:
                faults.append(f"chain {index}: {name} is already on chain {owner[name]}")
                break
            owner[name] = index
            if kind == "lockup":
                chain["lockups"] += 1
                net = netlist.instances[name]["pins"]["Q"]
            else:
                chain["flops"].append(name)
                chain["inverted"] ^= 1
                net = netlist.instances[name]["pins"]["QN"]
        chains.append(chain)
    orphans = [name for name in netlist.scan_flops() if name not in owner]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return chains, faults


def stitched_lengths(path):
    lengths = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                found = re.match(r"chain\s+(\d+)\s+(\d+) flops", line)
                if found:
                    lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def patterns(cycles):
    """a walking one, then a 31-bit LFSR sequence of its own for each chain"""
    sequences = []
    for index in range(CHAINS):
        state = 0x1234567 * (index + 3) & 0x7FFFFFFF or 1
        bits = []
        for cycle in range(cycles):
            if cycle < WALKING_CYCLES:
                bits.append(1 if cycle == 4 + 3 * index else 0)
            else:
                feedback = ((state >> 30) ^ (state >> 27)) & 1
                state = ((state << 1) | feedback) & 0x7FFFFFFF
                bits.append(feedback)
        sequences.append(bits)
    return sequences


def write_vectors(path, sequences, delays, inversions, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            drive = expected = mask = 0
            for index in range(CHAINS):
                drive |= sequences[index][cycle] << index
                delay = delays[index]
                if delay is not None and cycle >= delay:
                    expected |= (sequences[index][cycle - delay] ^ inversions[index]) << index
                    mask |= 1 << index
            handle.write(f"{drive:02x}{expected:02x}{mask:02x}\n")


def explain(observed_path, sequences, cycles):
    """for each scan_out, which scan_in and delay it actually follows"""
    with open(observed_path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    inputs = ["".join(str(bit) for bit in sequence) for sequence in sequences]
    flipped = [text.translate(str.maketrans("01", "10")) for text in inputs]
    notes = []
    for index in range(CHAINS):
        output = "".join(str((word >> index) & 1) for word in words)
        match = None
        for delay in range(len(output) - 64):
            for source in range(CHAINS):
                tail = output[delay:]
                if tail == inputs[source][:len(tail)]:
                    match = (source, delay, "")
                elif tail == flipped[source][:len(tail)]:
                    match = (source, delay, " inverted")
                if match:
                    break
            if match:
                break
        if match:
            notes.append(f"scan_out[{index}] follows scan_in[{match[0]}]{match[2]} after {match[1]} cycles")
        else:
            notes.append(f"scan_out[{index}] follows no scan_in")
    return notes


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def check(netlist_path, work, report, threads, seed):
    os.makedirs(work, exist_ok=True)
    started = time.time()
    netlist = Netlist(netlist_path)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return {"passed": False, "faults": ["no scan_in or scan_out port"], "failing": set(), "notes": []}
    chains, faults = trace(netlist)
    stitched = stitched_lengths(report)
    for chain in chains:
        length = len(chain["flops"])
        stitched_length = stitched.get(chain["index"])
        if stitched_length is not None and chain["end"] and stitched_length != length:
            faults.append(f"chain {chain['index']}: {length} flops, the stitching report has {stitched_length}")
    print(f"{len(netlist.instances)} instances, {len(netlist.scan_flops())} scan flops, "
          f"traced in {time.time() - started:.1f} s")
    print("chain  flops  lockups  inverted  end")
    for chain in chains:
        print(f"{chain['index']:5d}  {len(chain['flops']):5d}  {chain['lockups']:7d}  "
              f"{'yes' if chain['inverted'] else 'no':>8}  {chain['end'] or '-'}")
    if not stitched:
        print(f"no stitching report at {report}, lengths not compared")

    # a chain that reaches no port is judged by its stitched length
    delays = []
    for chain in chains:
        if chain["end"]:
            delays.append(len(chain["flops"]))
        else:
            delays.append(stitched.get(chain["index"]))
    inversions = [chain["inverted"] for chain in chains]
    cycles = max(delay or 0 for delay in delays) + PATTERN_CYCLES
    sequences = patterns(cycles)
    vectors = os.path.join(work, "vectors.hex")
    write_vectors(vectors, sequences, delays, inversions, cycles)

    # cells of every threshold voltage map to the kit's RVT models
    renamed = os.path.join(work, "netlist.v")
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R",
                            netlist.text, flags=re.M))

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cells = os.path.join(platform, "verilog", "stdcell")
    sources = [os.path.join(cells, name) for name in KIT_FILES]

    # Verilator takes no UDP tables, so the flops, the lockup latch and the clock gate are
    # modelled in this folder
    sources += sorted(os.path.join(HERE, name) for name in os.listdir(HERE) if name.endswith("_ASAP7_75t_R.sv"))
    models = os.path.join(ROOT, "tb", "models")
    sources += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    sources += [renamed, os.path.join(HERE, "scan_tb.sv")]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        return {"passed": False, "faults": faults + [f"missing {missing[0]}"], "failing": set(), "notes": []}

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_tb",
             "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique",
             "-CFLAGS", "-O1", "-Mdir", objects, "-o", "scan_tb"] + sources
    compile_started = time.time()
    if run(build, os.path.join(work, "build.log")) != 0:
        return {"passed": False, "faults": faults + [f"build failed, see {work}/build.log"],
                "failing": set(), "notes": []}
    compile_seconds = time.time() - compile_started

    observed = os.path.join(work, "observed.hex")
    simulate = [os.path.join(objects, "scan_tb"), f"+vectors={vectors}", f"+cycles={cycles}",
                f"+observed={observed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    simulate_started = time.time()
    status = run(simulate, os.path.join(work, "sim.log"))
    simulate_seconds = time.time() - simulate_started
    with open(os.path.join(work, "sim.log")) as handle:
        log = handle.read()
    print(f"build {compile_seconds:.0f} s, {cycles} shift cycles in {simulate_seconds:.1f} s")
    failing = {int(index) for index in re.findall(r"^chain (\d+): \d+ mismatches", log, re.M)}
    passing = {int(index) for index in re.findall(r"^chain (\d+): pass", log, re.M)}
    notes = []
    if status != 0 or failing or len(passing) != CHAINS:
        for line in log.splitlines():
            if re.match(r"chain \d+: \d+ mismatches", line):
                print(line)
        if os.path.exists(observed):
            notes = explain(observed, sequences, cycles)
            for note in notes:
                print(note)
        if not failing:
            faults.append(f"simulation ended with status {status}, see {work}/sim.log")
    for index in sorted(failing):
        faults.append(f"chain {index}: scan_out[{index}] differs from scan_in[{index}] "
                      f"after {delays[index]} cycles")
    for fault in faults:
        print(f"FAULT {fault}")
    return {"passed": not faults and status == 0 and len(passing) == CHAINS,
            "faults": faults, "failing": failing, "notes": notes}


def broken_copy(source, target):
    """swap the SI nets of a flop in chain 1 and one in chain 2"""
    netlist = Netlist(source)
    chains, faults = trace(netlist)
    if faults:
        sys.exit("scan: the netlist must trace clean before it is broken on purpose")
    first = chains[1]["flops"][len(chains[1]["flops"]) // 4]
    second = chains[2]["flops"][len(chains[2]["flops"]) // 2]
    edits = []
    for name, other in ((first, second), (second, first)):
        start, end = netlist.instances[name]["span"]
        body = netlist.text[start:end]
        net = netlist.instances[other]["pins"]["SI"]
        body = re.sub(r"\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: f".SI({net} )", body)
        edits.append((start, end, body))
    text = netlist.text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return first, second


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--report", help="chain report of the stitching step; by default reports/scan_chains.rpt beside the netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="run on a copy with two SI connections swapped, which must fail")
    arguments = parser.parse_args()

    report = arguments.report or os.path.join(os.path.dirname(arguments.netlist), "reports", "scan_chains.rpt")
    if not os.path.exists(arguments.netlist):
        sys.exit(f"scan: no netlist {arguments.netlist}")
    started = time.time()

    if arguments.selftest:
        work = os.path.join(arguments.work, "selftest")
        os.makedirs(work, exist_ok=True)
        broken = os.path.join(work, "broken.v")
        first, second = broken_copy(arguments.netlist, broken)
        print(f"selftest: SI of {first} (chain 1) and {second} (chain 2) swapped")
        result = check(broken, work, report, arguments.threads, arguments.seed)
        expected = {1, 2}
        if not result["passed"] and result["failing"] == expected:
            print(f"selftest: the broken copy fails on chains 1 and 2 alone, as it must ({time.time() - started:.0f} s)")
            return 0
        print(f"selftest: FAIL, the broken copy gave failing chains {sorted(result['failing'])}, expected 1 and 2")
        return 1

    result = check(arguments.netlist, arguments.work, report, arguments.threads, arguments.seed)
    verdict = "PASS" if result["passed"] else "FAIL"
    print(f"scan shift {verdict}: {arguments.netlist} ({time.time() - started:.0f} s)")
    return 0 if result["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
