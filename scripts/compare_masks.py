#!/usr/bin/env python3
"""Compare two GDS files of the block mask by mask: the top cell's own shapes layer by layer,
and its instances, whose cells' layers count as changed where an instance differs."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp is None:
        return names
    text = Path(lyp).read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"compare_masks: no cell {name}")
    return cell


def instances(layout, cell):
    found = Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        if instance.is_regular_array():
            found[(child, str(instance.trans), instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
        else:
            found[(child, str(instance.cplx_trans), 1, 1, "", "")] += 1
    return found


def cell_layers(layout, name, cache):
    if name in cache:
        return cache[name]
    cell = layout.cell(name)
    used = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    cache[name] = used
    return used


def picture(before, after, top, window, path):
    """The window of the change: cell outlines in grey, new Metal1, Metal2 and Metal3 in light
    blue, blue and green, and metal taken away in red."""
    import klayout.lay as lay

    box = db.Box(*[round(value * 1000) for value in window])

    def region(layout, layer, datatype):
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is None:
            return db.Region()
        return db.Region(layout.cell(top).begin_shapes_rec_touching(index, box)) & db.Region(box)

    drawing = db.Layout()
    drawing.dbu = 0.001
    cell = drawing.create_cell("change")
    cell.shapes(drawing.layer(1, 0)).insert(region(before, 189, 4))
    for offset, (layer, datatype) in enumerate(((8, 0), (10, 0), (30, 0))):
        old = region(before, layer, datatype)
        new = region(after, layer, datatype)
        cell.shapes(drawing.layer(10 + offset, 0)).insert(new - old)
        cell.shapes(drawing.layer(20 + offset, 0)).insert(old - new)
    view = lay.LayoutView()
    view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    styles = (("1/0", 0x808080, 1), ("10/0", 0x00c0ff, 0), ("11/0", 0x3060ff, 0), ("12/0", 0x30d030, 0),
              ("20/0", 0xff3030, 0), ("21/0", 0xff3030, 0), ("22/0", 0xff3030, 0))
    for source, color, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*window))
    width = 1100
    height = round(width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for the masks' names")
    parser.add_argument("--rst", help="the table of masks, as reStructuredText")
    parser.add_argument("--picture", help="a PNG of the window of the change")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="in um")
    parser.add_argument("--move-one-cell", help="write a copy of --before with one standard cell moved by a site, then stop")
    parser.add_argument("--allowed", nargs="+", metavar="MASK", help="fail when any other mask differs")
    arguments = parser.parse_args()

    before = db.Layout()
    before.read(arguments.before)
    if arguments.move_one_cell:
        cell = top_cell(before, arguments.top)
        for instance in cell.each_inst():
            name = before.cell(instance.cell_index).name
            if name.startswith("sg13g2_") and "fill" not in name and "decap" not in name and not instance.is_regular_array():
                moved = instance.trans
                instance.trans = db.Trans(moved.rot, moved.is_mirror(), moved.disp.x + 480, moved.disp.y)
                print(f"compare_masks: moved {before.cell(instance.cell_index).name} at {moved} by 0.48 um")
                break
        before.write(arguments.move_one_cell)
        return 0

    after = db.Layout()
    after.read(arguments.after)
    names = layer_names(arguments.lyp)
    first = top_cell(before, arguments.top)
    second = top_cell(after, arguments.top)

    # child cells must match by name and content
    child_before = {cell.name: cell for cell in before.each_cell() if cell.name != arguments.top}
    child_after = {cell.name: cell for cell in after.each_cell() if cell.name != arguments.top}
    problems = []
    for name in sorted(set(child_before) ^ set(child_after)):
        problems.append(f"cell {name} is in one file only")
    for name in sorted(set(child_before) & set(child_after)):
        for index in before.layer_indexes():
            info = before.get_info(index)
            other = after.find_layer(info)
            count_before = child_before[name].shapes(index).size()
            count_after = 0 if other is None else child_after[name].shapes(other).size()
            if count_before != count_after:
                problems.append(f"cell {name} has {count_before} shapes on {info} before and {count_after} after")

    masks = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            masks.add((info.layer, info.datatype))

    changed = {}
    for layer, datatype in sorted(masks):
        info = db.LayerInfo(layer, datatype)
        index_before = before.find_layer(info)
        index_after = after.find_layer(info)
        region_before = db.Region(first.shapes(index_before)) if index_before is not None else db.Region()
        region_after = db.Region(second.shapes(index_after)) if index_after is not None else db.Region()
        added = region_after - region_before
        removed = region_before - region_after
        if not added.is_empty() or not removed.is_empty():
            changed[(layer, datatype)] = [added.area() / 1e6, removed.area() / 1e6, 0]

    found_before = instances(before, first)
    found_after = instances(after, second)
    cache_before = {}
    cache_after = {}
    moved = (found_before - found_after) + (found_after - found_before)
    for (name, *_), count in moved.items():
        layers = cell_layers(before, name, cache_before) if name in child_before else cell_layers(after, name, cache_after)
        for key in layers:
            changed.setdefault(key, [0.0, 0.0, 0])[2] += count

    rows = []
    for layer, datatype in sorted(masks):
        name = names.get((layer, datatype), "")
        if (layer, datatype) in changed:
            added, removed, count = changed[(layer, datatype)]
            rows.append((name, f"{layer}/{datatype}", "differs", f"{added:.3f}", f"{removed:.3f}", str(count)))
        else:
            rows.append((name, f"{layer}/{datatype}", "same", "0", "0", "0"))
    header = ("Mask", "GDS layer", "Result", "Added (um2)", "Removed (um2)", "Instances changed")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    lines = ["  ".join("=" * width for width in widths),
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
             "  ".join("=" * width for width in widths)]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(lines[0])
    table = "\n".join(lines)
    print(table)
    if arguments.rst:
        Path(arguments.rst).write_text(
            f".. generated by scripts/compare_masks.py from {arguments.before} and {arguments.after}\n\n" + table + "\n")
    for problem in problems[:20]:
        print(f"compare_masks: {problem}")
    if arguments.picture:
        if not arguments.window:
            sys.exit("compare_masks: --picture needs --window")
        picture(before, after, arguments.top, arguments.window, arguments.picture)
        print(f"compare_masks: {arguments.picture}")
    differing = [row[0] or row[1] for row in rows if row[2] == "differs"]
    print(f"compare_masks: {len(differing)} of {len(rows)} masks differ: {', '.join(differing) if differing else 'none'}")
    if arguments.allowed:
        outside = [mask for mask in differing if mask not in arguments.allowed]
        if outside:
            print(f"compare_masks: FAIL {len(outside)} masks differ outside {', '.join(arguments.allowed)}: {', '.join(outside)}")
            return 1
        print(f"compare_masks: PASS every differing mask is one of {', '.join(arguments.allowed)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
