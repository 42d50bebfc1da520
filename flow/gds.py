"""usage: python3 flow/gds.py FLOW_DIR (reads final.def there, writes final.gds beside it)"""

import os
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
THRESHOLDS = ["L", "R", "SL"]
SRAMS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_256x256"]


def load_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # The technology names its LEF files relative to the DEF's folder; they are
    # given in full here so that the vias come out wherever the DEF lies.
    lef = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lef += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in THRESHOLDS]
    lef += [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    options.lefdef_config.lef_files = lef
    options.lefdef_config.read_lef_with_def = False
    return options


def main(flow_dir):
    layout = db.Layout()
    layout.read(os.path.join(flow_dir, "final.def"), load_options())
    top = layout.top_cell()
    # the other children are the vias that the DEF defines
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    placed = {name for name in placed if "_ASAP7_75t_" in name or name in SRAMS}

    # cell layouts
    found = set()
    for tag in THRESHOLDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
        for name in sorted(placed - found):
            if not library.has_cell(name):
                continue
            cell = layout.cell(name)
            cell.clear()
            cell.copy_tree(library.cell(name))
            found.add(name)

    # The platform ships no layout for the fakeram macros, so they stay as
    # their LEF views, which the decks take as black boxes.
    black_boxes = sorted(name for name in placed - found if name in SRAMS)
    missing = sorted(placed - found - set(black_boxes))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for name in black_boxes:
        print(f"{name}: no layout in the platform, kept as its LEF view")

    layout.write(os.path.join(flow_dir, "final.gds"))
    print(f"wrote {os.path.join(flow_dir, 'final.gds')}: {len(found)} cell layouts, {len(black_boxes)} black boxes")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
