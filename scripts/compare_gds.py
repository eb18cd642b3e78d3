#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
MAX_THREADS = 4


class Failure(Exception):
    pass


# LAYER NAMES
def kit_names(path):
    """Name of every layer/datatype of the kit's layer properties, for example (8, 0) as Metal1.drawing."""
    if not path:
        raise Failure("PDK_ROOT is not set and no --layer-properties was given")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names[(int(match[1]), int(match[2]))] = name
    if not names:
        raise Failure(f"{path} names no layers")
    return names


def label(names, key):
    return f"{names.get(key, '-')} {key[0]}/{key[1]}"


def allowance(tokens, names):
    """The layers that may differ: a layer by name (Metal1, every datatype), by name and purpose
    (Metal1.pin) or by number (8/2)."""
    allowed = set()
    for token in tokens:
        number = re.fullmatch(r"(\d+)/(\d+)", token)
        if number:
            allowed.add((int(number[1]), int(number[2])))
            continue
        matched = {key for key, name in names.items() if name == token or name.split(".")[0] == token}
        if not matched:
            raise Failure(f"--allow names {token}, which is no layer of the kit")
        allowed |= matched
    return allowed


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def shapes_on(layout, top, key, flags):
    iterator = top.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
    iterator.shape_flags = flags
    return iterator


# COMPARISON
def polygon_xor(base, changed, key, tile, threads):
    """Merged flat XOR of one layer, run in tiles so that neither layout is flattened whole."""
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("base", shapes_on(*base, key, db.Shapes.SRegions))
    processor.input("changed", shapes_on(*changed, key, db.Shapes.SRegions))
    processor.output("difference", difference)
    processor.dbu = base[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(difference, base ^ changed)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def flat_texts(layout, top, key):
    for item in shapes_on(layout, top, key, db.Shapes.STexts).each():
        text = item.shape().text.transformed(item.trans())
        yield text.string, text.x, text.y


def text_difference(base, changed, key):
    """Labels only in the base and only in the changed layout, by string and position."""
    remaining = Counter(flat_texts(*base, key))
    extra = 0
    for text in flat_texts(*changed, key):
        if remaining[text] > 0:
            remaining[text] -= 1
        else:
            extra += 1
    return sum(remaining.values()), extra


def compare(base, changed, keys, names, tile, threads):
    dbu = base[0].dbu
    results = []
    for key in keys:
        start = time.time()
        difference = polygon_xor(base, changed, key, tile, threads)
        missing, extra = text_difference(base, changed, key)
        result = {
            "layer": key[0],
            "datatype": key[1],
            "name": names.get(key),
            "xor_area_um2": difference.area() * dbu * dbu,
            "xor_polygons": difference.count(),
            "texts_only_in_base": missing,
            "texts_only_in_changed": extra,
            "seconds": round(time.time() - start, 1),
        }
        result["differs"] = bool(result["xor_polygons"] or missing or extra)
        if result["xor_polygons"]:
            box = difference.bbox()
            result["xor_bbox_um"] = [round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)]
        state = "differs" if result["differs"] else "same"
        print(f"compare-gds: {label(names, key):26} {state:7} {result['seconds']:6.1f} s", flush=True)
        results.append(result)
    return results


# REPORT
def summary(results, names, allowed):
    lines = [f"{'layer':26} {'XOR um2':>14} {'polygons':>9} {'texts -/+':>11}  allowed"]
    for result in results:
        if not result["differs"]:
            continue
        key = (result["layer"], result["datatype"])
        texts = f"{result['texts_only_in_base']}/{result['texts_only_in_changed']}"
        lines.append(f"{label(names, key):26} {result['xor_area_um2']:14.4f} {result['xor_polygons']:9d} "
                     f"{texts:>11}  {'yes' if key in allowed else 'NO'}")
    return lines


def plant(arguments, names):
    """Writes a copy of the base with one extra 1 um square on a layer, at the middle of a cell."""
    layout, top = read_layout(arguments.base, arguments.top)
    key = {name: key for key, name in names.items()}.get(arguments.plant)
    if key is None:
        raise Failure(f"--plant takes one layer by name and purpose (Activ.drawing), not {arguments.plant}")
    cell = layout.cell(arguments.plant_cell) if arguments.plant_cell else top
    if cell is None:
        raise Failure(f"{arguments.base} has no cell {arguments.plant_cell}")
    if os.path.abspath(arguments.changed) == os.path.abspath(arguments.base):
        raise Failure("the planted copy would overwrite the base")

    centre = cell.bbox().center()
    half = int(round(0.5 / layout.dbu))
    square = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    index = layout.layer(db.LayerInfo(*key))
    drawn = db.Region(cell.begin_shapes_rec_touching(index, square))
    uncovered = (db.Region(square) - drawn).area() * layout.dbu ** 2
    cell.shapes(index).insert(square)
    layout.write(arguments.changed)
    print(f"compare-gds: planted {square.to_dtype(layout.dbu)} on {label(names, key)} in {cell.name}, "
          f"{uncovered:.4f} um2 of it not yet covered by {arguments.plant} in the cell, written to {arguments.changed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer by a flat XOR of the top cell.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", help="top cell (default: the single top cell of the base)")
    parser.add_argument("--report", help="summary to write, JSON when the name ends in .json, else text")
    parser.add_argument("--allow", action="append", default=[],
                        help="layers that may differ: Metal1, Metal1.pin or 8/2, separated by commas or spaces")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-properties", default=None, help="layer names (default: the kit's sg13g2.lyp)")
    parser.add_argument("--plant", metavar="LAYER",
                        help="write CHANGED as a copy of BASE with one extra square on LAYER instead of comparing")
    parser.add_argument("--plant-cell", help="cell that takes the planted square (default: the top cell)")
    arguments = parser.parse_args()

    properties = arguments.layer_properties
    if properties is None and os.environ.get("PDK_ROOT"):
        properties = os.path.join(os.environ["PDK_ROOT"], KIT_PROPERTIES)
    names = kit_names(properties)
    if arguments.plant:
        return plant(arguments, names)
    allowed = allowance([token for item in arguments.allow for token in re.split(r"[,\s]+", item) if token], names)
    if not 1 <= arguments.threads <= MAX_THREADS:
        raise Failure(f"--threads must be 1 to {MAX_THREADS}")
    if arguments.tile <= 0:
        raise Failure("--tile must be positive")

    # READ BOTH
    start = time.time()
    base = read_layout(arguments.base, arguments.top)
    changed = read_layout(arguments.changed, arguments.top or base[1].name)
    if changed[1].name != base[1].name:
        raise Failure(f"the top cells differ: {base[1].name} in the base, {changed[1].name} in the changed GDS")
    if abs(base[0].dbu - changed[0].dbu) > 1e-12:
        raise Failure(f"the database units differ: {base[0].dbu} and {changed[0].dbu} um")
    keys = sorted(layer_keys(base[0]) | layer_keys(changed[0]))
    print(f"compare-gds: top cell {base[1].name}, {len(keys)} layers, read in {time.time() - start:.1f} s", flush=True)

    # EVERY LAYER
    results = compare(base, changed, keys, names, arguments.tile, arguments.threads)
    differing = [(result["layer"], result["datatype"]) for result in results if result["differs"]]
    refused = [key for key in differing if key not in allowed]
    elapsed = time.time() - start

    lines = [f"compare-gds: {arguments.base} against {arguments.changed}, top cell {base[1].name}",
             f"compare-gds: {len(keys)} layers compared in {elapsed:.0f} s, {len(differing)} differ"]
    if differing:
        lines += summary(results, names, allowed)
    for key in refused:
        lines.append(f"ERROR: {label(names, key)} differs and is not allowed")
    lines.append(f"MASK COMPARE {'FAIL' if refused else 'PASS'}")
    print("\n".join(lines))

    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as report:
            if arguments.report.endswith(".json"):
                json.dump({"base": arguments.base, "changed": arguments.changed, "top": base[1].name,
                           "dbu_um": base[0].dbu, "seconds": round(elapsed, 1),
                           "allowed": [label(names, key) for key in sorted(allowed)],
                           "layers": results, "differing": [label(names, key) for key in differing],
                           "not_allowed": [label(names, key) for key in refused],
                           "result": "FAIL" if refused else "PASS"}, report, indent=1)
                report.write("\n")
            else:
                report.write("\n".join(lines) + "\n")
    return 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("MASK COMPARE FAIL")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        print("MASK COMPARE FAIL")
        sys.exit(2)
