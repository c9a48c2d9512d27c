#!/usr/bin/env python3
import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

# viridis, sampled
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
LEVELS = 24


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    mix = position - index
    red, green, blue = (round(a + (b - a) * mix) for a, b in zip(COLOURS[index], COLOURS[index + 1]))
    return (red << 16) | (green << 8) | blue


def read(path, supply):
    points = []
    with open(path) as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            points.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[5])))
    # a ground net sits near 0 V, so its drop is its voltage
    ground = sorted(p[4] for p in points)[len(points) // 2] < supply / 2
    return [(name, terminal, x, y, volts if ground else supply - volts) for name, terminal, x, y, volts in points]


def main():
    parser = argparse.ArgumentParser(description="Picture of a static IR drop from a NET.voltage.csv")
    parser.add_argument("voltage", help="NET.voltage.csv (Instance,Terminal,Layer,X,Y,Voltage)")
    parser.add_argument("png")
    parser.add_argument("--run", required=True, help="run label for the title, such as 'run 14'")
    parser.add_argument("--net", help="net name for the title (default: from the file name)")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--die", default="2127.36,4244.94", help="die width,height in um")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale", type=float, help="top of the colour scale in mV (default: the worst drop)")
    parser.add_argument("--taps", nargs="*", default=[], help="tap centres as x,y in um")
    parser.add_argument("--label", help="label the instances whose names match this pattern")
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    args = parser.parse_args()

    net = args.net or re.sub(r"\..*$", "", args.voltage.split("/")[-1])
    points = read(args.voltage, args.supply)
    width, height = (float(v) for v in args.die.split(","))
    worst = max(points, key=lambda p: p[4])
    top = args.scale / 1e3 if args.scale else worst[4]

    # worst drop in every bin
    bins = {}
    for _, _, x, y, drop in points:
        key = (int(x // args.bin), int(y // args.bin))
        bins[key] = max(bins.get(key, 0.0), drop)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    levels = [db.Region() for _ in range(LEVELS)]
    for (i, j), drop in bins.items():
        level = min(int(drop / top * LEVELS), LEVELS - 1)
        levels[level].insert(db.DBox(i * args.bin, j * args.bin, (i + 1) * args.bin, (j + 1) * args.bin).to_itype(layout.dbu))
    fills = {}
    for level, region in enumerate(levels):
        layer = layout.layer(level + 1, 0)
        cell.shapes(layer).insert(region.merged())
        fills[(level + 1, 0)] = colour((level + 0.5) / LEVELS)

    # die outline, taps and labels
    outline = layout.layer(100, 0)
    cell.shapes(outline).insert(db.DPath([db.DPoint(0, 0), db.DPoint(width, 0), db.DPoint(width, height),
                                          db.DPoint(0, height), db.DPoint(0, 0)], width / 200))
    fills[(100, 0)] = 0x404040
    marks = layout.layer(101, 0)
    size = width / 40
    for tap in args.taps:
        x, y = (float(v) for v in tap.split(","))
        cell.shapes(marks).insert(db.DBox(x - size, y - size, x + size, y + size))
    fills[(101, 0)] = 0xd62728
    # the text layer is drawn white so that only the glyphs show, in the view's text colour
    text = layout.layer(102, 0)
    fills[(102, 0)] = 0xffffff
    if args.label:
        for name, _, x, y, drop in points:
            if re.search(args.label, name):
                cell.shapes(text).insert(db.DText(f"{name} {drop * 1e3:.1f} mV", db.DTrans(db.DVector(x - width / 5, y))))

    # colour scale beside the die
    left = width * 1.06
    bar = width * 0.08
    step = height * 0.6 / LEVELS
    for level in range(LEVELS):
        box = db.DBox(left, level * step, left + bar, (level + 1) * step)
        cell.shapes(layout.layer(level + 1, 0)).insert(box.to_itype(layout.dbu))
    for fraction in (0.0, 0.5, 1.0):
        label = f"{top * fraction * 1e3:.1f} mV"
        cell.shapes(text).insert(db.DText(label, db.DTrans(db.DVector(left + bar * 1.3, fraction * LEVELS * step))))

    title = f"{net}, {args.run}"
    summary = f"worst {worst[4] * 1e3:.1f} mV ({worst[4] / args.supply * 100:.2f}%)"
    where = f"{worst[0]} ({worst[2]:.0f}, {worst[3]:.0f} um)"
    for line, words in enumerate((title, summary, where)):
        cell.shapes(text).insert(db.DText(words, db.DTrans(db.DVector(0, height * (1.09 - 0.028 * line)))))
    if args.taps:
        cell.shapes(text).insert(db.DText("taps", db.DTrans(db.DVector(left + bar * 1.3, height * 0.72))))
        cell.shapes(marks).insert(db.DBox(left, height * 0.715, left + bar, height * 0.715 + bar))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        source = (properties.source_layer, properties.source_datatype)
        fill = fills.get(source, 0x000000)
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(layers, properties)
        layers.next()

    frame = db.DBox(-width * 0.04, -height * 0.03, width * 1.45, height * 1.13)
    view.zoom_box(frame)
    view.save_image(args.png, round(args.height * frame.width() / frame.height()), args.height)


if __name__ == "__main__":
    main()
