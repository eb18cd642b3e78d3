#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
    "tiehi": "sg13g2_tiehi",
    "tielo": "sg13g2_tielo",
    "flop": "sg13g2_sdfrbpq_1",
    "gate": "sg13g2_slgcp_1",
}
HOLD_CELL = "sg13g2_tielo"
REVISION_CELL = "sg13g2_tiehi"
REVISION_TIE = "u_registers.u_metal_revision_{}"
REVISION_BITS = 4

HOLD = re.compile(r"spare_m(\d{3})_hold_(\d+)$")
SPARE = re.compile(r"spare_m(\d{3})_([a-z0-9]+)_(\d+)$")
REVISION = re.compile(r"spare_revision_(\d+)_tiehi$")

CELL_BUCKET = 20.0      # um, logic cells searched together
SPARE_BUCKET = 50.0     # um
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | SWAPPED
LOCATED = {"PLACED", "FIXED", "COVER"}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def spare_role(name):
    """The kind of a spare, or hold or revision, with its module or bit; None for other cells."""
    if not name.startswith("spare_"):
        return None
    hold = HOLD.match(name)
    if hold:
        return "hold", hold.group(1)
    revision = REVISION.match(name)
    if revision:
        return "revision", revision.group(1)
    spare = SPARE.match(name)
    if spare and spare.group(2) in KINDS:
        return spare.group(2), spare.group(1)
    return "unknown", None


def role_cell(role):
    return {"hold": HOLD_CELL, "revision": REVISION_CELL}.get(role) or KINDS.get(role)


# LIBRARIES
# The flow platform's LEF goes first where it has one, as the layout reads it, and the kit's stands in.
def view(kit_folder, name):
    flow_home = os.environ.get("FLOW_HOME")
    if flow_home:
        path = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", name)
        if os.path.exists(path):
            return path
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set, so the cell LEFs cannot be found")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", kit_folder, "lef", name)


def read_lef(path, masters, sites):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    block = None
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" and block is None:
            block, name = words[0], words[0]
            continue
        if words[0] in ("MACRO", "SITE") and len(words) > 1 and block is None:
            block, name = words[0], words[1]
            if block == "MACRO":
                masters[name] = {"class": None, "size": None, "lef": path}
            continue
        if block is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block = None
            continue
        if block == "PROPERTYDEFINITIONS":
            continue
        entry = masters[name] if block == "MACRO" else sites.setdefault(name, {})
        if words[0] == "CLASS" and entry.get("class") is None:
            entry["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and entry.get("size") is None:
            try:
                entry["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Failure(f"{path}: cannot read the size of {name}: {line.strip()}")
    for name, master in masters.items():
        if master["lef"] == path and (master["class"] is None or master["size"] is None):
            raise Failure(f"{path}: {name} has no CLASS or SIZE")


def load_masters(used):
    masters = {}
    sites = {}
    read_lef(view("sg13g2_stdcell", "sg13g2_stdcell.lef"), masters, sites)
    for name in sorted(used - set(masters)):
        path = view("sg13g2_sram", f"{name}.lef")
        if not os.path.exists(path):
            raise Failure(f"the DEF places {name}, which no LEF defines (looked for {path})")
        read_lef(path, masters, sites)
    return masters, sites


# DEF
def read_def(path):
    """Components (name, master, x, y, orientation, line) in DEF units, the rows and the DEF's units."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    components = []
    rows = []
    units = None
    declared = None
    section = None
    statement = []
    start = 0
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "COMPONENTS":
                text = line.strip()
                if not text:
                    continue
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise Failure(f"{path}:{start}: component statement without its ';'")
                    section = "done"
                    break
                if not statement:
                    start = number
                statement.append(text)
                if text.endswith(";"):
                    components.append(parse_component(" ".join(statement), path, start))
                    statement = []
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                try:
                    x, y = int(words[3]), int(words[4])
                    columns, step = int(words[7]), int(words[11])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable row: {line.strip()}")
                rows.append((words[2], x, y, columns, step))
            elif words[0] == "COMPONENTS":
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable COMPONENTS line")
                section = "COMPONENTS"

        # The rest is not read, but the file must be whole.
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        ended = handle.read().rstrip().endswith("END DESIGN")

    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if section != "done":
        raise Failure(f"{path}: the COMPONENTS section does not end")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    if not ended:
        raise Failure(f"{path}: does not end with END DESIGN, so it is cut short")
    if not rows:
        raise Failure(f"{path}: no rows, so the core is unknown")
    return components, rows, units


def parse_component(text, path, line):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Failure(f"{path}:{line}: unreadable component: {text[:120]}")
    name, master = plain(words[1]), words[2]
    for index, word in enumerate(words):
        if word in LOCATED and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
            except (IndexError, ValueError):
                raise Failure(f"{path}:{line}: unreadable placement of {name}: {text[:120]}")
            if orientation not in ORIENTATIONS:
                raise Failure(f"{path}:{line}: {name} has orientation {orientation}")
            return name, master, x, y, orientation, line
    raise Failure(f"{path}:{line}: {name} is not placed")


def core_of(rows, sites, units):
    site = sites.get("CoreSite", {}).get("size")
    if site is None:
        raise Failure("the cell LEF has no SITE CoreSite")
    width, height = site[0] * units, site[1] * units
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + (row[3] - 1) * row[4] + width for row in rows)
    y1 = max(row[2] + height for row in rows)
    return x0 / units, y0 / units, x1 / units, y1 / units


# SORTING
def sort_components(components, masters, units):
    """Spares by kind, hold ties, revision spares, revision ties and logic cells, with centres in um."""
    design = {
        "spares": defaultdict(list),        # kind: [(x, y, name, module)]
        "holds": [],
        "revisions": {},
        "revision_ties": {},
        "logic": [],
        "left_out": defaultdict(int),
        "area": 0.0,
        "modules": set(),
    }
    errors = []
    for name, master, x, y, orientation, line in components:
        cell = masters[master]
        width, height = cell["size"]
        if orientation in SWAPPED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        area = width * height

        role = spare_role(name)
        if role:
            kind, tag = role
            if kind == "unknown":
                errors.append(f"line {line}: {name} ({master}) is named as a spare of no known kind")
                continue
            if kind == "hold":
                design["holds"].append((*centre, name, tag))
                design["modules"].add(tag)
            elif kind == "revision":
                design["revisions"][int(tag)] = (*centre, name)
            else:
                design["spares"][kind].append((*centre, name, tag))
                design["modules"].add(tag)
            if master != role_cell(kind):
                errors.append(f"line {line}: {name} is a {master}, not a {role_cell(kind)}")
            design["area"] += area
            continue

        group = cell["class"]
        if group == "BLOCK":
            design["left_out"]["macros"] += 1
        elif group == "CORE SPACER":
            design["left_out"]["decap cells" if master.startswith("sg13g2_decap") else "fill cells"] += 1
        elif group == "CORE ANTENNACELL":
            design["left_out"]["antenna diodes"] += 1
        elif group == "CORE":
            design["logic"].append((*centre, name))
            for bit in range(REVISION_BITS):
                if name == REVISION_TIE.format(bit):
                    design["revision_ties"][bit] = (*centre, name)
        else:
            errors.append(f"line {line}: {name} is a {master} of class {group}, which the check does not know")
    return design, errors


# NEAREST SPARE
class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        columns = [key[0] for key in self.buckets] or [0]
        rows = [key[1] for key in self.buckets] or [0]
        self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def ring(self, column, row, step):
        for dx in range(-step, step + 1):
            for dy in (-step, step) if abs(dx) != step else range(-step, step + 1):
                yield from self.buckets.get((column + dx, row + dy), ())

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        reach = max(abs(column - self.bounds[0]), abs(column - self.bounds[2]),
                    abs(row - self.bounds[1]), abs(row - self.bounds[3]))
        best = math.inf
        for step in range(reach + 1):
            for point in self.ring(column, row, step):
                best = min(best, (point[0] - x) ** 2 + (point[1] - y) ** 2)
            if best <= (step * self.size) ** 2:
                break
        return math.sqrt(best)

    def within(self, x, y, radius):
        found = []
        low_x, high_x = int((x - radius) // self.size), int((x + radius) // self.size)
        low_y, high_y = int((y - radius) // self.size), int((y + radius) // self.size)
        for column in range(low_x, high_x + 1):
            for row in range(low_y, high_y + 1):
                for point in self.buckets.get((column, row), ()):
                    if (point[0] - x) ** 2 + (point[1] - y) ** 2 <= radius * radius:
                        found.append(point)
        return found


def bucket_cells(cells):
    buckets = defaultdict(list)
    for cell in cells:
        buckets[(int(cell[0] // CELL_BUCKET), int(cell[1] // CELL_BUCKET))].append(cell)
    return buckets


def farthest(cell_buckets, spares, limit):
    """The logic cell farthest from its nearest spare, that spare, the distance and the cells over the limit."""
    grid = Grid(spares, SPARE_BUCKET)
    margin = CELL_BUCKET * math.sqrt(2)
    worst = (-1.0, None, None)
    over = set()
    for (column, row), cells in cell_buckets.items():
        x = (column + 0.5) * CELL_BUCKET
        y = (row + 0.5) * CELL_BUCKET
        candidates = grid.within(x, y, grid.nearest(x, y) + margin)
        for cell in cells:
            best = math.inf
            chosen = None
            for spare in candidates:
                distance = (spare[0] - cell[0]) ** 2 + (spare[1] - cell[1]) ** 2
                if distance < best:
                    best = distance
                    chosen = spare
            best = math.sqrt(best)
            if best > limit:
                over.add(cell[2])
            if best > worst[0]:
                worst = (best, cell, chosen)
    return worst[0], worst[1], worst[2], over


def evaluate(design, limit, cells=None):
    buckets = bucket_cells(design["logic"] if cells is None else cells)
    return {kind: farthest(buckets, design["spares"][kind], limit) for kind in KINDS if design["spares"][kind]}


# FAULT COPY
def module_centres(design):
    members = defaultdict(list)
    for kind in KINDS:
        for x, y, _, module in design["spares"][kind]:
            members[module].append((x, y))
    return {module: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for module, points in members.items()}


def pick_fault(design, results, limit):
    """Modules whose removal leaves a logic cell over the limit, and a note on how they were chosen."""
    centres = module_centres(design)
    kind = max(results, key=lambda name: results[name][0])
    worst_cell = results[kind][1]
    order = sorted(centres, key=lambda module: math.dist(centres[module], worst_cell[:2]))
    reach = max(result[0] for result in results.values())
    cells = Grid(design["logic"], SPARE_BUCKET)
    for module in order[:20]:
        nearby = cells.within(*centres[module], reach + limit)
        trial = dict(design)
        trial["spares"] = {name: [spare for spare in design["spares"][name] if spare[3] != module] for name in KINDS}
        outcome = evaluate(trial, limit, nearby)
        over = {name: result for name, result in outcome.items() if result[0] > limit}
        if over:
            name = max(over, key=lambda item: over[item][0])
            return [module], (f"module m{module} removed, which leaves {over[name][1][2]} {over[name][0]:.1f} um from "
                              f"the nearest {name} spare")
    first = order[0]
    group = [module for module in order if math.dist(centres[module], centres[first]) <= limit]
    return group, (f"no single module's removal leaves a logic cell over {limit:g} um, so m{first}, nearest the "
                   f"worst cell, and its neighbours within {limit:g} um are removed: "
                   + " ".join(f"m{module}" for module in group))


def write_fault_copy(path, copy, modules, components):
    """The DEF without the components of the given modules. Their nets stay, since the check reads no nets."""
    doomed = re.compile(r"spare_m(%s)_" % "|".join(modules))
    removed = sum(1 for component in components if doomed.match(component[0]))
    with open(path) as source, open(copy, "w") as target:
        section = None
        skipping = False
        for line in source:
            if section == "COMPONENTS":
                if line.strip().startswith("END COMPONENTS"):
                    section = None
                elif skipping or line.lstrip().startswith("- "):
                    if not skipping:
                        words = line.split()
                        skipping = len(words) > 1 and doomed.match(plain(words[1])) is not None
                    if skipping:
                        skipping = not line.rstrip().endswith(";")
                        continue
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
                line = f"COMPONENTS {int(line.split()[1]) - removed} ;\n"
            target.write(line)
    return removed


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Hold every logic cell of a layout within reach of a spare of each "
                                                 "kind.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=100.0, help="um from a logic cell to a spare of each kind")
    parser.add_argument("--summary", help="JSON file for the counts and distances")
    parser.add_argument("--fault-copy", help="write a copy of the DEF without the spares of one module, and stop")
    parser.add_argument("--edits", help="a metal-only change's edit list: its spares are logic now, and distances "
                                        "over the limit from the free spares are reported as its result")
    args = parser.parse_args()

    components, rows, units = read_def(args.def_file)
    masters, sites = load_masters({component[1] for component in components})
    design, errors = sort_components(components, masters, units)

    # SPARES IN USE
    used = defaultdict(list)
    if args.edits:
        with open(args.edits) as handle:
            named = {fields[1] for fields in (line.split("#")[0].split() for line in handle)
                     if len(fields) == 4 and fields[0] == "spare"}
        for kind in KINDS:
            for spare in list(design["spares"][kind]):
                if spare[2] in named:
                    design["spares"][kind].remove(spare)
                    design["logic"].append(spare[:3])
                    used[kind].append(spare[2])
                    named.discard(spare[2])
        named = {name for name in named if not REVISION.match(name)}
        if named:
            errors.append(f"the edit list names spares that the DEF lacks: {', '.join(sorted(named))}")
        print("spares: in use after the change: " +
              (", ".join(f"{len(names)} {kind}" for kind, names in used.items()) or "none"))
    core = core_of(rows, sites, units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if not design["logic"]:
        errors.append("the DEF holds no logic cells")
    for kind in KINDS:
        if not design["spares"][kind]:
            errors.append(f"no spare of kind {kind} ({KINDS[kind]})")
    results = evaluate(design, args.limit) if design["logic"] else {}

    if args.fault_copy:
        over = [kind for kind, result in results.items() if result[0] > args.limit]
        if errors or over or not results:
            print("\n".join(f"ERROR: {error}" for error in errors))
            raise Failure("no fault copy is made of a DEF that fails on its own")
        modules, note = pick_fault(design, results, args.limit)
        removed = write_fault_copy(args.def_file, args.fault_copy, modules, components)
        print(f"spares: {note}")
        print(f"spares: wrote {args.fault_copy} without {removed} components")
        return 0

    # PER KIND
    print(f"spares: {len(design['logic'])} logic cells, limit {args.limit:g} um from each to a spare of every kind")
    left_out = ", ".join(f"{count} {group}" for group, count in sorted(design["left_out"].items()))
    print(f"spares: left out {left_out or 'nothing'}")
    print(f"{'kind':6} {'cell':17} {'spares':>6} {'worst um':>9} {'over':>5}  logic cell, spare")
    for kind, cell in KINDS.items():
        count = len(design["spares"][kind])
        if kind not in results:
            print(f"{kind:6} {cell:17} {count:6d} {'-':>9} {'-':>5}")
            continue
        distance, logic, spare, over = results[kind]
        print(f"{kind:6} {cell:17} {count:6d} {distance:9.1f} {len(over):5d}  "
              f"{logic[2]} ({logic[0]:.1f}, {logic[1]:.1f}), {spare[2]} ({spare[0]:.1f}, {spare[1]:.1f})")
        if distance > args.limit and args.edits:
            print(f"spares: as a result of the change, {len(over)} logic cells lie over {args.limit:g} um from a "
                  f"free {kind} spare, the worst {logic[2]} at {distance:.1f} um from {spare[2]}")
        elif distance > args.limit:
            errors.append(f"kind {kind}: {len(over)} logic cells over {args.limit:g} um, the worst {logic[2]} at "
                          f"{distance:.1f} um from {spare[2]}")

    beyond = set().union(*(result[3] for result in results.values()))
    if beyond:
        print(f"spares: {len(beyond)} logic cells over {args.limit:g} um from a spare of at least one kind")

    # REVISION SPARES
    # Each metal-revision tie needs its spare tie-high beside it, so that metal alone can flip the bit.
    for bit in range(REVISION_BITS):
        tie = design["revision_ties"].get(bit)
        spare = design["revisions"].get(bit)
        if tie is None:
            errors.append(f"{REVISION_TIE.format(bit)} is not in the DEF")
        elif spare is None:
            errors.append(f"{REVISION_TIE.format(bit)} has no spare_revision_{bit}_tiehi")
        else:
            distance = math.dist(tie[:2], spare[:2])
            print(f"revision bit {bit}: {spare[2]} at {distance:.1f} um from {tie[2]}")
            if distance > args.limit:
                errors.append(f"{spare[2]} is {distance:.1f} um from {tie[2]}, over {args.limit:g} um")
    for bit in sorted(set(design["revisions"]) - set(range(REVISION_BITS))):
        errors.append(f"{design['revisions'][bit][2]} stands for no revision bit")

    # TOTALS
    spares = sum(len(design["spares"][kind]) for kind in KINDS)
    flops = len(design["spares"]["flop"])
    print(f"spares: {len(design['modules'])} modules, {spares} spares, {len(design['holds'])} hold ties, "
          f"{len(design['revisions'])} revision spares")
    print(f"spares: {design['area']:.1f} um2 with the hold ties and revision spares, "
          f"{100 * design['area'] / core_area:.3f}% of the core ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)")
    print(f"spares: {flops} spare flops ({KINDS['flop']}), off the scan chains")

    if args.summary:
        summary = {
            "def": args.def_file,
            "limit_um": args.limit,
            "logic_cells": len(design["logic"]),
            "modules": len(design["modules"]),
            "spares": {kind: len(design["spares"][kind]) for kind in KINDS},
            "spare_cells": spares,
            "spare_flops": flops,
            "hold_ties": len(design["holds"]),
            "revision_spares": len(design["revisions"]),
            "area_um2": round(design["area"], 3),
            "core_area_um2": round(core_area, 3),
            "worst_um": {kind: round(result[0], 3) for kind, result in results.items()},
            "cells_over_limit": len(beyond),
            "spares_used": {kind: len(names) for kind, names in used.items()},
        }
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")

    for error in errors[:40]:
        print(f"ERROR: {error}")
    if len(errors) > 40:
        print(f"ERROR: and {len(errors) - 40} more")
    print(f"SPARES {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("SPARES FAIL")
        sys.exit(1)
