#!/usr/bin/env python3
# Markers of the strict antenna run, by rule. Run with the Python that
# carries KLayout's module.

import argparse
import sys

import klayout.db  # noqa: F401, binds the shapes of the report's values
import klayout.rdb as rdb

# every rule of the kit's antenna deck that the run must report, so that a
# deck that stopped early fails here instead of reading as clean
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{layer}" for layer in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])
PLACES = 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    database = rdb.ReportDatabase("antenna")
    try:
        database.load(args.report)
    except Exception as error:
        sys.exit(f"antenna: {args.name}: can't read {args.report}: {error}")

    counts = {category.name(): category.num_items() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        sys.exit(f"antenna: {args.name}: the report has no entry for {', '.join(missing)}")

    status = 0
    for rule, count in counts.items():
        if count:
            print(f"antenna: {args.name}: {rule}: {count} markers")
            status = 1

    # the first few places of each rule
    shown = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        shown[category] = shown.get(category, 0) + 1
        if shown[category] > PLACES:
            continue
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
            else:
                continue
            print(f"  {category} at ({shape.left:.2f}, {shape.bottom:.2f}) to ({shape.right:.2f}, {shape.top:.2f}) um")
            break

    total = sum(counts.values())
    print(f"antenna: {args.name}: {total} markers over {len(counts)} rules")
    return status


if __name__ == "__main__":
    sys.exit(main())
