#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the bad copy: the register behind det_tvalid loses its reset and keeps its power-up value until a
# beat leaves
BAD_FILE = "rtl/pdet_stream_out.sv"
BAD_FROM = re.compile(r"if \(rst\) begin\s*head_valid <= 1'b0;\s*end else if \(take\) begin")
BAD_TO = "if (take) begin"


def write_list(path, files, defines):
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit(f"xprop: missing {missing[0]}")
    with open(path, "w") as handle:
        handle.write("".join(f"+define+{name}\n" for name in defines) + "\n".join(files) + "\n")


def main():
    parser = argparse.ArgumentParser(description="source lists of the four-state reset check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file whose RTL is simulated, the patched copy's for the ECO revision")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cells = os.path.join(platform, "verilog", "stdcell")
    with open(arguments.design) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    models = [os.path.join(ROOT, name) for name in design["bench"]["files"] if name.startswith("tb/models/")]
    bench = os.path.join(HERE, "xprop_tb.sv")

    # the design's defines, such as the offset count, for the RTL and the testbench
    defines = sorted(set(design.get("defines") or []) | set(design["bench"].get("defines") or []))

    # RTL, with the kit's clock gate model
    write_list(os.path.join(out, "rtl.f"), rtl + models + [os.path.join(cells, SEQUENTIAL), bench], defines)

    # the bad copy, made fresh on every run
    copy = os.path.join(out, "bad_rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    bad = []
    for name, path in zip(design["files"], rtl):
        target = os.path.join(copy, os.path.basename(name))
        with open(path) as handle:
            text = handle.read()
        if name.endswith(BAD_FILE):
            text, count = BAD_FROM.subn(BAD_TO, text)
            if count != 1:
                sys.exit(f"xprop: the reset of head_valid was not found in {name}")
        with open(target, "w") as handle:
            handle.write(text)
        bad.append(target)
    write_list(os.path.join(out, "selftest.f"), bad + models + [os.path.join(cells, SEQUENTIAL), bench], defines)

    # netlist, every threshold voltage on the kit's RVT models
    if not os.path.exists(arguments.netlist):
        sys.exit(f"xprop: no netlist {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    renamed = os.path.join(out, "netlist.v")
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text, flags=re.M))
    write_list(os.path.join(out, "netlist.f"),
               [os.path.join(cells, name) for name in KIT_FILES] + models + [renamed, bench], defines)
    print(f"xprop: source lists in {out}, netlist {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
