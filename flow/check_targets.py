"""Targets of the specification that sign-off does not measure: the SLVT share
of the cells, and skew and insertion delay of the clock at the registers that
serve the ports.

    python3 flow/check_targets.py vt DEF
    python3 flow/check_targets.py clocks REPORT
    python3 flow/check_targets.py --selftest

Exit 0 when every target holds, 1 on a miss, 2 when a file cannot be read.
"""

import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# port registers: skew within 5 % of the period or 30 ps of the mean, as sign-off holds ASAP7
SKEW_PCT = 5.0
SKEW_PS = 30.0

SELFTEST = Path(__file__).resolve().parent.parent / "tests/cases/targets_bad"


class CannotRun(Exception):
    pass


def vt_counts(def_path):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {def_path}: {error}")
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise CannotRun(f"{def_path} has no COMPONENTS section")
    counts = {"L": 0, "R": 0, "SL": 0}
    listed = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body.group(2), re.M):
        listed += 1
        master = match.group(2)
        if PHYSICAL.match(master):
            continue
        vt = VT_SUFFIX.search(master)
        if vt:
            counts[vt.group(1)] += 1
        elif not master.startswith("fakeram"):
            raise CannotRun(f"cell master {master} has no threshold suffix")
    if listed != int(body.group(1)):
        raise CannotRun(f"{def_path} lists {listed} components, its header says {body.group(1)}")
    return counts


def check_vt(def_path):
    counts = vt_counts(def_path)
    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{def_path} has no standard cells")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f} %)")
    if share > SLVT_SHARE_MAX:
        print(f"FAIL slvt: {share:.1f} % of cells are SLVT, at most {SLVT_SHARE_MAX:.0f} %")
        return False
    print("slvt share within the target")
    return True


def check_clocks(report_path):
    """REPORT has lines 'CLOCK CORNER PERIOD_PS MEAN_PS MIN_PS MAX_PS COUNT', one for each clock and corner."""
    try:
        lines = Path(report_path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {report_path}: {error}")
    good = True
    seen = 0
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise CannotRun(f"unparsed line in {report_path}: {line}")
        name, corner = fields[0], fields[1]
        period, mean, low, high, count = (float(value) for value in fields[2:])
        seen += 1
        if count < 1:
            print(f"FAIL clocks: {name} at {corner} reaches no port register")
            good = False
            continue
        spread = max(mean - low, high - mean)
        allowed = max(SKEW_PCT / 100.0 * period, SKEW_PS)
        print(f"{name} {corner}: insertion {mean:.1f} ps mean, {low:.1f} to {high:.1f}, "
              f"{spread:.1f} ps from the mean (allowed {allowed:.1f}) over {int(count)} port registers")
        if spread > allowed:
            print(f"FAIL clocks: {name} at {corner} spreads {spread:.1f} ps from its mean")
            good = False
    if seen == 0:
        raise CannotRun(f"{report_path} holds no clock")
    return good


def selftest():
    cases = [("vt", SELFTEST / "slvt_heavy.def", check_vt), ("clocks", SELFTEST / "clocks_skewed.txt", check_clocks)]
    good = True
    for name, path, check in cases:
        if check(path):
            print(f"self-test: the bad case {path.name} passed the {name} check")
            good = False
    print("self-test passed" if good else "self-test FAILED")
    return good


def main(argv):
    try:
        if argv[1:] == ["--selftest"]:
            return 0 if selftest() else 1
        if len(argv) == 3 and argv[1] == "vt":
            return 0 if check_vt(argv[2]) else 1
        if len(argv) == 3 and argv[1] == "clocks":
            return 0 if check_clocks(argv[2]) else 1
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
