"""usage: python3 flow/metal_splice.py BASE_DEF PATCHED_DEF ROUTED_DEF NETS OUT_DEF

Takes the wiring of the changed nets (one name a line in NETS) from ROUTED_DEF
into PATCHED_DEF, and holds everything else of PATCHED_DEF to BASE_DEF: cells,
pins, vias and the grid must be the same text. Exits 1 on a difference."""

import re
import sys
from pathlib import Path


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, flags=re.M)
    end = re.search(rf"^END {name}$", text, flags=re.M)
    if not start or not end:
        sys.exit(f"metal_splice: no {name} section")
    return start.start(), end.end()


def entries(body):
    """Net entries of a NETS section by name, each as its lines."""
    found = {}
    current = None
    for line in body.splitlines(keepends=True):
        match = re.match(r"^\s+- (\S+)", line)
        if match and current is None:
            current = [match.group(1), [line]]
        elif current is not None:
            current[1].append(line)
        if current is not None and line.rstrip().endswith(";"):
            found[current[0]] = "".join(current[1])
            current = None
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base_path, patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    base = Path(base_path).read_text()
    patched = Path(patched_path).read_text()
    routed = Path(routed_path).read_text()
    changed = [name for name in Path(nets_path).read_text().split() if name]

    faults = []
    for name in ("COMPONENTS", "PINS", "VIAS", "SPECIALNETS"):
        start, end = section(base, name)
        other_start, other_end = section(patched, name)
        if base[start:end] != patched[other_start:other_end]:
            faults.append(f"{name} differ from the base")
    start, end = section(routed, "VIAS")
    other_start, other_end = section(patched, "VIAS")
    if routed[start:end] != patched[other_start:other_end]:
        faults.append("the route defined vias of its own")

    start, end = section(patched, "NETS")
    patched_nets = entries(patched[start:end])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets = entries(routed[routed_start:routed_end])
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            faults.append(f"net {name} is missing from a DEF")
            continue
        old_head = patched_nets[name].split("+")[0].split()
        new_head = routed_nets[name].split("+")[0].split()
        if sorted(old_head) != sorted(new_head):
            faults.append(f"net {name} has other pins after routing")
        if "ROUTED" not in routed_nets[name]:
            faults.append(f"net {name} is not routed")
    if faults:
        for fault in faults:
            print(f"metal_splice: {fault}")
        sys.exit(1)

    lines = []
    skipping = False
    for line in patched[start:end].splitlines(keepends=True):
        match = re.match(r"^\s+- (\S+)", line)
        if match and not skipping and match.group(1) in changed:
            lines.append(routed_nets[match.group(1)])
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        lines.append(line)
    Path(out_path).write_text(patched[:start] + "".join(lines) + patched[end:])
    print(f"metal_splice: {len(changed)} nets spliced; cells, pins, vias and grid as in the base")


if __name__ == "__main__":
    main()
