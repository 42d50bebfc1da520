#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

COLUMNS = ("group", "cell", "master", "x_um", "y_um", "orientation", "state", "clock", "chain")


def flop_fields(netlist, positions, name):
    if not floorplan.SCAN_CELL.match(netlist.master(name)):
        return "-", "-"
    leaf = netlist.pin_net.get((name, "CLK"))
    root = netlist.root(leaf) if leaf else None
    clock = f"{root[1] if root and root[0] == 'port' else '?'}:{leaf or '?'}"
    chain = "{}:{}".format(*positions[name]) if name in positions else "-"
    return clock, chain


def main():
    parser = argparse.ArgumentParser(
        description="Lists every spare cell of a DEF, and freed cells, one tab-separated row each; "
                    "exits 1 when it finds no spares and 2 when it cannot read the DEF.")
    parser.add_argument("design", metavar="DEF")
    parser.add_argument("output", metavar="OUT.tsv")
    parser.add_argument("--freed", metavar="FILE", help="freed cells, one a line")
    parser.add_argument("--used", metavar="FILE", help="spare cells in use, one a line, and freed cells as 'freed NAME'")
    parser.add_argument("--platform", default=floorplan.default_platform(), help="ASAP7 platform folder")
    args = parser.parse_args()

    used = set()
    freed = set()
    for path, as_freed in ((args.used, False), (args.freed, True)):
        if not path:
            continue
        if not os.path.isfile(path):
            print(f"spare_map: cannot read {path}", file=sys.stderr)
            return 2
        names, freed_names = floorplan.read_listing(path)
        freed |= freed_names | (names if as_freed else set())
        used |= set() if as_freed else names
    try:
        design = floorplan.Def(args.design)
    except (OSError, AttributeError, IndexError, ValueError) as error:
        print(f"spare_map: cannot read {args.design}: {error}", file=sys.stderr)
        return 2
    lef = floorplan.read_views(args.platform)
    if not lef.masters:
        print(f"spare_map: no LEF views under {args.platform}", file=sys.stderr)
        return 2
    netlist = floorplan.Netlist(design, lef)
    positions = netlist.positions()

    # spares by group, then freed cells
    rows = []
    groups = floorplan.spare_groups(design)
    listed = {floorplan.instance(design, name) or name for name in used}
    for number, cells in sorted(groups.items()):
        for name in sorted(cells.values()):
            rows.append((f"spare{number:02d}", name, "used" if name in listed else "unused"))
    for name in sorted(freed):
        found = floorplan.instance(design, name)
        if found is None:
            print(f"spare_map: freed cell {name} is not in {args.design}", file=sys.stderr)
            continue
        rows.append(("freed", found, "freed"))
    for name in sorted(listed - {name for _, name, _ in rows}):
        print(f"spare_map: used cell {name} is not a spare cell of {args.design}", file=sys.stderr)
    if not groups:
        print(f"spare_map: no spare cells in {args.design}", file=sys.stderr)
        return 1

    with open(args.output, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for group, name, state in rows:
            component = design.components[name]
            placed = component["x"] is not None
            clock, chain = flop_fields(netlist, positions, name)
            table.write("\t".join((
                group, name, component["master"],
                f"{design.um(component['x']):.3f}" if placed else "-",
                f"{design.um(component['y']):.3f}" if placed else "-",
                component["orient"] or "-", state, clock, chain)) + "\n")
    print(f"spare_map: {len(rows)} cells in {len(groups)} groups to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
