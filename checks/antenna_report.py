#!/usr/bin/env python3
"""List the items of an antenna report database, one gate and rule a line.

usage: antenna_report.py REPORT.lyrdb OUT.tsv
"""
import re
import sys

# klayout.db binds the shapes that the report's values hold
import klayout.db  # noqa: F401
import klayout.rdb as rdb

# the value that each rule judges: the ratio summed from Metal1, or from
# Via1, up to the rule's layer
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report = rdb.ReportDatabase("antenna")
    report.load(sys.argv[1])
    rows = []
    for category in report.each_category():
        name = category.name().strip("'")
        if category.num_items() == 0:
            continue
        match = re.fullmatch(r"Ant\.[bdef]_(\w+)", name)
        if not match or match.group(1) not in SUMS:
            sys.exit(f"antenna: FAIL {category.num_items()} items of rule {name}, which gives no ratio to read")
        for item in report.each_item_per_category(category.rdb_id()):
            boxes, values = [], {}
            for value in item.each_value():
                if value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_float():
                    values[report.tag_name(value.tag_id)] = value.float()
                else:
                    sys.exit(f"antenna: FAIL {name}: an item value not understood: {value}")
            if len(boxes) != 1 or SUMS[match.group(1)] not in values:
                sys.exit(f"antenna: FAIL {name}: an item without one gate and its ratio")
            box = boxes[0]
            rows.append((name, match.group(1), box.center().x, box.center().y, values[SUMS[match.group(1)]]))
    with open(sys.argv[2], "w") as out:
        for row in rows:
            out.write("\t".join(f"{field:.4f}" if isinstance(field, float) else str(field) for field in row) + "\n")
    print(f"antenna: {len(rows)} report items in {sys.argv[1]}")


main()
