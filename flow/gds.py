# guimbard-drc GDS merge

import os
import re
import sys
from pathlib import Path

import klayout.db as db

DESIGN = os.environ.get("DESIGN", "guimbard_drc")
BUILD_DIR = Path(os.environ.get("BUILD_DIR", f"build/{DESIGN}"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
DEF_FILE = BUILD_DIR / "6_final.def"
GDS_FILE = BUILD_DIR / "6_final.gds"

TECH_FILE = PLATFORM_DIR / "KLayout/asap7.lyt"
TECH_LEF = PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM_DIR / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CELL_GDS = [PLATFORM_DIR / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
MACRO_LEF = PLATFORM_DIR / "lef/fakeram7_256x256.lef"

# The platform ships no layout of the SRAM, so the bank stays a cell with the
# pins of its LEF, which sign-off takes as a black box.
ABSTRACT_CELLS = {"fakeram7_256x256"}


def say(text):
    print(f"gds: {text}", flush=True)


def main():
    for path in [DEF_FILE, TECH_FILE, TECH_LEF, MACRO_LEF, *CELL_LEFS, *CELL_GDS]:
        if not path.exists():
            sys.exit(f"gds: {path} not found")

    # read the routed DEF with the platform's layer map
    technology = db.Technology.technology_from_xml(TECH_FILE.read_text())
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path.resolve()) for path in [TECH_LEF, *CELL_LEFS, MACRO_LEF]]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.dbu = technology.dbu
    say(f"reading {DEF_FILE}")
    layout.read(str(DEF_FILE), options)
    top = layout.top_cell()
    if top is None or top.name != DESIGN:
        sys.exit(f"gds: the DEF's top cell is {top.name if top else 'missing'}, not {DESIGN}")

    # put the kit's layout into every cell that the DEF places
    # The reader also makes a cell of each via, which keeps its LEF shapes.
    masters = set()
    for path in [*CELL_LEFS, MACRO_LEF]:
        masters |= set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))
    used = {layout.cell(index).name: index for index in top.each_child_cell()}
    used = {name: index for name, index in used.items() if name in masters}
    filled = set()
    for path in CELL_GDS:
        library = db.Layout()
        library.read(str(path))
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        for name, index in used.items():
            if name in filled or not library.has_cell(name):
                continue
            cell = layout.cell(index)
            cell.clear()
            cell.copy_tree(library.cell(name))
            filled.add(name)
        say(f"{path.name}: {len(filled)} cells so far")

    # stop on a cell without layout
    missing = sorted(set(used) - filled - ABSTRACT_CELLS)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, among them {', '.join(missing[:5])}")
    instances = sum(1 for _ in top.each_inst())
    say(f"{len(filled)} cells from the kit, {len(set(used) & ABSTRACT_CELLS)} abstract, {instances} instances")

    # write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(str(GDS_FILE), save)
    say(f"wrote {GDS_FILE}")


if __name__ == "__main__":
    main()
