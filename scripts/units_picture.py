#!/usr/bin/env python3
"""Placement coloured by unit, macros outlined and named: units_picture.py ODB PNG [WIDTH]."""

import collections
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

# First hierarchy level, legend label and colour, in the order of the data flow
UNITS = [
    ("ingest", "ingest", "#4e79a7"),
    ("column", "column module", "#f28e2b"),
    ("store", "snapshot store", "#59a14f"),
    ("crossbar", "crossbar", "#e15759"),
    ("lanes[0]", "row lane 0", "#b07aa1"),
    ("lanes[1]", "row lane 1", "#9c755f"),
    ("accumulator", "accumulators", "#ff9da7"),
    ("averager", "averager", "#76b7b2"),
    ("topk", "top-k", "#edc948"),
    ("report", "report", "#1f1f8f"),
    ("control", "APB, TAP, BIST, crossings", "#6b8e23"),
]
UNASSIGNED = ("none", "no unit found", "#c8c8c8")
KNOWN = {name for name, _, _ in UNITS}

# Nets with more pins than this (resets, scan enable, the clock) say nothing about a unit
NEIGHBOUR_PINS = 32

TEXT_UM = 3.6
LEGEND_TEXT_UM = 4.5


def read_instances(odb, tsv):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "instance_nets.tcl")
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    env = dict(os.environ, UNITS_ODB=os.path.abspath(odb), UNITS_TSV=tsv)
    result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(tsv):
        sys.exit(f"units_picture: openroad could not list the instances of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    dbu, die, instances = None, None, []
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "inst":
            name, master, is_block = fields[1], fields[2], fields[3] == "1"
            box = [int(value) for value in fields[4:8]]
            outputs = fields[8].split() if fields[8] else []
            inputs = fields[9].split() if fields[9] else []
            instances.append((name.replace("\\", ""), master, is_block, box, outputs, inputs))
    if dbu is None or die is None or not instances:
        sys.exit(f"units_picture: no instances read from {odb}")
    return dbu, die, instances


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return None
    first = name.split(".", 1)[0]
    return first if first in KNOWN else "control"


def majority(units):
    counted = collections.Counter(unit for unit in units if unit)
    return counted.most_common(1)[0][0] if counted else None


# Only registers and macros keep their unit in the flat netlist. A gate takes the unit of
# the nets that it drives, else of those that it reads, else of its neighbours.
def assign_units(instances):
    units = []
    for name, _, _, _, outputs, inputs in instances:
        unit = unit_of(name) or majority(map(unit_of, outputs)) or majority(map(unit_of, inputs))
        units.append(unit)
    pins = collections.defaultdict(list)
    for index, (_, _, _, _, outputs, inputs) in enumerate(instances):
        for net in outputs + inputs:
            pins[net].append(index)
    neighbours = {net: members for net, members in pins.items() if len(members) <= NEIGHBOUR_PINS}
    for _ in range(20):
        changed = []
        for index, (_, _, _, _, outputs, inputs) in enumerate(instances):
            if units[index] or not outputs + inputs:
                continue
            found = majority(units[other] for net in outputs + inputs for other in neighbours.get(net, ()) if other != index)
            if found:
                changed.append((index, found))
        for index, found in changed:
            units[index] = found
        if not changed:
            break
    return units


def macro_label(name):
    for prefix, label in (("store.g_row[", "row SRAM "), ("averager.g_sram[", "average SRAM ")):
        if name.startswith(prefix):
            return label + name[len(prefix):].split("]", 1)[0]
    return name


def placed_text(text, height_um, dbu, x_um, y_um, vertical=False):
    region = db.TextGenerator.default_generator().text(text, dbu, 1.0)
    scale = height_um / (region.bbox().height() * dbu)
    region = region.transformed(db.ICplxTrans(scale, 90 if vertical else 0, False, 0, 0))
    box = region.bbox()
    return region.moved(int(round(x_um / dbu)) - box.left, int(round(y_um / dbu)) - box.bottom)


def centred_text(text, height_um, dbu, box, vertical=False):
    region = placed_text(text, height_um, dbu, 0, 0, vertical)
    size = region.bbox()
    return region.moved(box.center().x - size.center().x, box.center().y - size.center().y)


def png_comment(path, text):
    data = open(path, "rb").read()
    body = b"tEXt" + b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header_end = 8 + 8 + 13 + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: units_picture.py ODB PNG [WIDTH]")
    odb, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    with tempfile.TemporaryDirectory() as work:
        dbu_per_um, die, instances = read_instances(odb, os.path.join(work, "instances.tsv"))
    dbu = 1.0 / dbu_per_um
    units = assign_units(instances)

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("units")
    groups = UNITS + [UNASSIGNED]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    frame_layer = layout.layer(102, 0)

    # Cells by unit
    # Taps and fill have no signal net and are left out.
    counts = collections.Counter()
    macros = []
    for (name, _, is_block, box, outputs, inputs), unit in zip(instances, units):
        if is_block:
            macros.append((name, db.Box(*box)))
            continue
        if not outputs + inputs:
            continue
        group = unit or UNASSIGNED[0]
        top.shapes(layers[group]).insert(db.Box(*box))
        counts[group] += 1
    if not macros and not counts:
        sys.exit(f"units_picture: {odb} has no placed cells to draw")

    die_box = db.Box(*die)
    top.shapes(frame_layer).insert(die_box)

    # Macros, named
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        label = macro_label(name)
        vertical = box.height() > 3 * box.width()
        top.shapes(text_layer).insert(centred_text(label, TEXT_UM, dbu, box, vertical))

    # Legend east of the die
    x = die_box.right * dbu + 8
    y = die_box.top * dbu - 8
    for name, label, _ in groups:
        if not counts[name]:
            continue
        top.shapes(layers[name]).insert(db.DBox(x, y - LEGEND_TEXT_UM, x + 6, y).to_itype(dbu))
        top.shapes(text_layer).insert(placed_text(label, LEGEND_TEXT_UM, dbu, x + 9, y - LEGEND_TEXT_UM))
        y -= LEGEND_TEXT_UM * 1.9
    top.shapes(macro_layer).insert(db.DBox(x, y - LEGEND_TEXT_UM, x + 6, y).to_itype(dbu))
    top.shapes(text_layer).insert(placed_text("SRAM macro", LEGEND_TEXT_UM, dbu, x + 9, y - LEGEND_TEXT_UM))

    with tempfile.TemporaryDirectory() as work:
        drawing = os.path.join(work, "units.oas")
        layout.write(drawing)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(drawing, False)
        view.clear_layers()
        for index, (name, _, colour) in enumerate(groups):
            props = lay.LayerPropertiesNode()
            props.source = f"{index + 1}/0@1"
            props.fill_color = props.frame_color = int(colour[1:], 16)
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)
        # Macros white with a frame, the die as a frame alone, then the names
        for source, fill, width_px, pattern in (("100/0@1", 0xFFFFFF, 2, 0), ("102/0@1", 0x000000, 2, 1),
                                                ("101/0@1", 0x000000, 1, 0)):
            props = lay.LayerPropertiesNode()
            props.source = source
            props.fill_color, props.frame_color, props.width = fill, 0x000000, width_px
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        extent = top.bbox().to_dtype(dbu).enlarged(4, 4)
        height = int(round(width * extent.height() / extent.width()))
        view.zoom_box(extent)
        view.save_image(png, width, height)
    if not os.path.exists(png) or os.path.getsize(png) == 0:
        sys.exit(f"units_picture: no picture written to {png}")
    png_comment(png, f"Generated by scripts/units_picture.py from {os.path.basename(odb)}")
    placed = sum(counts.values())
    print(f"{png}: {placed} cells, {counts[UNASSIGNED[0]]} without a unit, {len(macros)} macros")
    for name, label, _ in groups:
        print(f"  {label:28s} {counts[name]:7d}")


if __name__ == "__main__":
    main()
