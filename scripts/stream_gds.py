#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
FLAVOURS = ("R", "L", "SL")

# The fakeram macros come as abstracts only and stay empty cells in the GDS.
ABSTRACT_ONLY = re.compile(r"^fakeram_")


def lef_files():
    files = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    files += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    files += sorted((PLATFORM / "lef").glob("fakeram_*.lef"))
    return files


def cell_gds_files():
    return [PLATFORM / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in FLAVOURS]


# In the routing of a net, a name that follows a point is a via.
ROUTING_VIA = re.compile(r"\)\s+([A-Za-z_][^\s()]*)")
NOT_VIAS = {"NEW", "RECT", "MASK", "VIRTUAL"}


def vias_in_routing(def_file):
    names = set()
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
            elif section:
                names.update(name for name in ROUTING_VIA.findall(line) if name not in NOT_VIAS)
    return names


def read_def(def_file):
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options

    # The .lyt names its LEF files relative to the folder of the DEF, and a LEF
    # that is not found costs the GDS its vias with only a warning. The files
    # are therefore given by absolute path, and no LEF is taken from the DEF's
    # folder, where the block's own abstract may lie.
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lef_files()]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Streams the final DEF to GDS with the platform's cell layouts.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--top", default="sce")
    args = parser.parse_args()

    for path in lef_files() + cell_gds_files():
        if not path.is_file():
            sys.exit(f"stream: {path} does not exist")

    layout = read_def(args.def_file)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # CELL LAYOUTS

    # The DEF reader draws each cell from its LEF abstract. Those cells are
    # emptied and filled again from the platform's GDS, while the vias that the
    # reader made from the technology LEF and the DEF keep their geometry.
    vias = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA"):
            vias.add(cell.name)
        else:
            cell.clear()
    for path in cell_gds_files():
        layout.read(str(path))

    # Only the design's own tree goes into the output, without the unused
    # cells of the platform's libraries.
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # CHECKS
    problems = []
    used = {}
    for instance in output_top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + instance.size()
    for cell in output.each_cell():
        if cell.cell_index() == output_top.cell_index():
            continue
        if cell.is_empty() and not ABSTRACT_ONLY.match(cell.name):
            problems.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            problems.append(f"cell {cell.name} is not placed in {args.top}")
    # The DEF reader drops a via whose definition it cannot find, with only a
    # warning, so every via that the routing names must be there and drawn.
    for name in sorted(vias_in_routing(args.def_file)):
        cell = output.cell(f"VIA_{name}")
        if cell is None or cell.is_empty():
            problems.append(f"via {name} of the routing is missing from the layout")
    via_count = sum(count for name, count in used.items() if name in vias)
    empty = sorted(name for name in used if ABSTRACT_ONLY.match(name))

    if problems:
        for problem in problems:
            print(f"stream: {problem}")
        sys.exit(f"stream: {len(problems)} problems, no GDS written")

    args.gds_file.parent.mkdir(parents=True, exist_ok=True)
    output.write(str(args.gds_file))
    cells = sum(count for name, count in used.items() if name not in vias)
    size = args.gds_file.stat().st_size / 1e6
    print(f"stream: {cells} cell instances, {via_count} via instances, abstract-only macros {', '.join(empty)}")
    print(f"stream: wrote {args.gds_file} ({size:.1f} MB)")


if __name__ == "__main__":
    main()
