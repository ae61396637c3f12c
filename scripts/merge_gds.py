#!/usr/bin/env python3
"""Stream the routed DEF of the block to GDS, with the kit's layouts of the cells and SRAMs."""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2

# the SRAM layouts hold empty placeholder cells of the bit array; a cell name that two
# SRAM layouts share gets a suffix in the second, because their contents differ
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
    r"(\$\d+)?$")


def fail(message):
    sys.exit(f"merge_gds: {message}")


def view(platform, kit, kind, name):
    platform_file = platform / kind / name
    if platform_file.is_file():
        return platform_file
    return kit / "sg13g2_sram" / kind / name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    if not args.def_file.is_file():
        fail(f"missing {args.def_file}")
    srams = sorted(set(re.findall(r"\bRM_IHPSG13_\w+_bm_bist\b", args.def_file.read_text())))

    # LEF paths are absolute, so the vias come through wherever the DEF lies
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += [view(platform, kit, "lef", f"{sram}.lef") for sram in srams]
    layouts = [kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"]
    layouts += [kit / "sg13g2_sram" / "gds" / f"{sram}.gds" for sram in srams]
    layer_map = platform / "sg13g2.map"
    for path in lefs + layouts + [layer_map]:
        if not path.is_file():
            fail(f"missing {path}")

    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(layer_map)
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")

    # each used master takes the kit's layout in place of its abstract
    used = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = set()
    for path in layouts:
        source = db.Layout()
        source.read(str(path))
        for name in sorted(used - drawn):
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source_cell)
            drawn.add(name)

    # what is left are the router's vias
    for name in sorted(used - drawn):
        cell = layout.cell(name)
        if not name.startswith("VIA") or cell.is_empty():
            fail(f"no layout for {name}")

    # top-level pins on their metal's drawing layer too
    added = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        missing = db.Region(top.shapes(pin_layer)) - db.Region(top.shapes(drawing_layer))
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
            added += missing.count()

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        fail(f"empty cells: {', '.join(sorted(empty)[:10])}")

    args.gds.parent.mkdir(parents=True, exist_ok=True)
    result.write(str(args.gds))
    print(f"merge_gds: {args.gds}, {len(drawn)} masters from the kit, {len(used) - len(drawn)} vias, "
          f"{added} pin shapes added to drawing layers")


if __name__ == "__main__":
    main()
