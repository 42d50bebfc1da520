#!/usr/bin/env python3
"""Design file of a speed grade: the base revision's design.json with each
clock's period and target taken from the grade's functional-mode limits.

    python3 flow/grade_design.py design.json signoff/pdet_1100.limits.toml OUT
"""
import json
import sys
import tomllib
from pathlib import Path


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    design = json.loads(Path(argv[1]).read_text())
    limits = tomllib.loads(Path(argv[2]).read_text())

    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]):
            periods[clock["name"]] = clock["period_ns"]
    missing = [clock["port"] for clock in design["clocks"] if clock["port"] not in periods]
    if missing:
        print(f"{argv[2]} gives no functional period for {', '.join(missing)}")
        return 1
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    Path(argv[3]).parent.mkdir(parents=True, exist_ok=True)
    Path(argv[3]).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {argv[3]}: " + ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
