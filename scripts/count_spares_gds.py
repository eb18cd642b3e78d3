#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import KINDS, Failure, plain, read_def, role_cell, spare_role

NAME_PROPERTY = 1       # where the DEF reader of gds.py puts each instance name
GROUPS = list(KINDS) + ["hold", "revision"]


def gds_names(path):
    """Instance name and cell of every named instance of the top cell."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    names = {}
    for instance in tops[0].each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None:
            continue
        name = plain(str(name))
        if name in names:
            raise Failure(f"{path}: instance name {name} appears twice")
        names[name] = instance.cell.name
    return names


def tally(cells, where, errors):
    """Spares by group, with the names in each."""
    groups = {group: set() for group in GROUPS}
    for name, cell in cells.items():
        role = spare_role(name)
        if role is None:
            continue
        group = role[0]
        if group == "unknown":
            errors.append(f"{where}: {name} ({cell}) is named as a spare of no known kind")
            continue
        if cell != role_cell(group):
            errors.append(f"{where}: {name} is a {cell}, not a {role_cell(group)}")
        groups[group].add(name)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a GDS by kind and compare with its DEF.")
    parser.add_argument("gds_file")
    parser.add_argument("def_file")
    args = parser.parse_args()
    errors = []

    components = read_def(args.def_file)[0]
    placed = {component[0]: component[1] for component in components}
    drawn = gds_names(args.gds_file)
    if not drawn:
        raise Failure(f"{args.gds_file} carries no instance names (property {NAME_PROPERTY})")

    # EVERY COMPONENT
    missing = sorted(set(placed) - set(drawn))
    extra = sorted(set(drawn) - set(placed))
    print(f"spares-gds: {len(drawn)} named instances in the GDS, {len(placed)} components in the DEF")
    if missing:
        errors.append(f"{len(missing)} components of the DEF have no instance in the GDS, first {missing[0]}")
    if extra:
        errors.append(f"{len(extra)} instances of the GDS are not in the DEF, first {extra[0]}")

    # SPARES BY KIND
    in_def = tally(placed, args.def_file, errors)
    in_gds = tally(drawn, args.gds_file, errors)
    print(f"{'kind':9} {'cell':17} {'DEF':>6} {'GDS':>6}")
    for group in GROUPS:
        print(f"{group:9} {role_cell(group):17} {len(in_def[group]):6d} {len(in_gds[group]):6d}")
        if in_def[group] != in_gds[group]:
            errors.append(f"{group}: the DEF has {len(in_def[group])} and the GDS {len(in_gds[group])}")
    total = Counter({group: len(names) for group, names in in_gds.items()})
    print(f"spares-gds: {sum(total[kind] for kind in KINDS)} spares, {total['hold']} hold ties, "
          f"{total['revision']} revision spares in the GDS")
    if not any(in_def.values()):
        errors.append(f"{args.def_file} holds no spares")

    for error in errors[:20]:
        print(f"ERROR: {error}")
    print(f"SPARES GDS {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("SPARES GDS FAIL")
        sys.exit(1)
