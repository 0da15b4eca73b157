import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend names by instance path without generate indices. The first match wins, and the
# list sets the legend order.
UNITS = [
    (r"u_hash$", "hash"),
    (r"g_row\.u_row\.u_sum$", "sums"),
    (r"g_row\.u_row", "sketch rows"),
    (r"u_min$", "minimum"),
    (r"u_divide$", "divider"),
    (r"u_span$", "span and lanes"),
    (r"u_clear$", "clear control"),
    (r"u_bist$", "BIST collar"),
    (r"u_descriptor_fanout$", "descriptor fanout"),
    (r"u_flag_edge$", "flag registers"),
    (r"g_column\.u_merge_column\.g_fifo\.u_fifo$", "record FIFOs"),
    (r"g_column\.u_merge_column", "merge columns"),
    (r"u_report_serializer$", "report serializer"),
    (r"u_config_decoder$", "configuration decoder"),
    (r"u_timebase$", "timebase"),
    (r"u_bist_(sequencer|sync)$", "BIST sequencer"),
    (r"u_jtag_tap", "test access port"),
    (r"u_reset_sync", "reset synchronizers"),
]

# Cells added by the flow
ADDED = [
    (r"(clkbuf|clkload|clknet)_|.*clock", "clock tree"),
    (r"scan_", "scan buffers and muxes"),
    (r"hold\d+$", "hold buffers"),
    (r"(place|wire|rebuffer|load_slew|input|output|split|clone|fanout|max_length|max_cap)\d+$",
     "port and repair buffers"),
]
ADDED_COLORS = {
    "clock tree": 0x000000,
    "scan buffers and muxes": 0x606060,
    "hold buffers": 0xe6c200,
    "port and repair buffers": 0xb0b0b0,
    "other": 0xdddddd,
}
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x17becf, 0xe377c2, 0x8c564b,
           0x7b4173, 0xaec7e8, 0x98df8a, 0xc5b0d5, 0xffbb78, 0x005f5f]
FILL = re.compile(r"(FILLER|TAPCELL|DECAP)")
PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeregfile_128x64.lef")


# LEF
def read_lef(paths):
    sizes, blocks, directions = {}, set(), {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks, directions


# DEF
def read_def(path):
    design = {"cells": {}, "pins": [], "nets": [], "units": 1000}
    section = None
    statement = []
    net_open = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue

        if section == "NETS":
            if words[0] == "-":
                net_open = True
                design["nets"].append(([], []))
                words = words[2:]
            connections, uses = design["nets"][-1] if design["nets"] else ([], [])
            if "USE" in words:
                uses.append(words[words.index("USE") + 1])
            for index, word in enumerate(words if net_open else []):
                if word in ("+", ";"):
                    net_open = False
                    break
                if word == "(":
                    connections.append((words[index + 1], words[index + 2]))
            continue

        statement += words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    design["cells"][statement[1]] = (statement[2], int(statement[index + 2]),
                                                     int(statement[index + 3]))
        elif "POWER" not in statement and "GROUND" not in statement:
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    direction = statement[statement.index("DIRECTION") + 1]
                    design["pins"].append((direction, int(statement[index + 2]),
                                           int(statement[index + 3])))
        statement = []
    return design


# RTL
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def read_rtl(paths):
    bodies, ports = {}, {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            bodies[match.group(1)] = match.group(2)
            ports[match.group(1)] = {}
            for line in match.group(2).splitlines():
                words = re.sub(r"\[[^\]]*\]", " ", line).replace(",", " ").split()
                if words and words[0] in ("input", "output", "inout"):
                    ports[match.group(1)][words[-1]] = words[0]

    # Instances under their generate labels, and the nets that their outputs drive
    instances = collections.defaultdict(dict)
    drivers = collections.defaultdict(dict)
    for module, body in bodies.items():
        scopes = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body)]
        pattern = r"^\s*(\w+)\s*(#\s*\(.*?\)\s*)?\s(\w+)\s*\("
        for match in re.finditer(pattern, body, re.M | re.S):
            kind, name = match.group(1), match.group(3)
            if kind not in bodies:
                continue
            labels = []
            for position, token in scopes:
                if position > match.start():
                    break
                if body.startswith("begin", position):
                    labels.append(token)
                elif labels:
                    labels.pop()
            key = ".".join([label for label in labels if label] + [name])
            instances[module][key] = kind
            connections = body[match.end() - 1:closing(body, match.end() - 1)]
            for port in re.finditer(r"\.(\w+)\s*\(", connections):
                if ports[kind].get(port.group(1)) != "output":
                    continue
                expression = connections[port.end() - 1:closing(connections, port.end() - 1)]
                for net in re.findall(r"[A-Za-z_]\w*", expression):
                    drivers[module].setdefault(net, (key, port.group(1)))
    return instances, drivers


def hierarchy(name):
    name = name.replace("\\", "")
    name = name.split("$")[0]
    return [part for part in re.split(r"\.(?![^\[]*\])", name) if part]


def bare(part):
    return re.sub(r"\[[^\]]*\]", "", part)


def unit_path(name, top, instances, drivers):
    parts = hierarchy(name)
    path, module, index = [], top, 0
    while index < len(parts) - 1:
        for end in range(len(parts) - 1, index, -1):
            key = ".".join(bare(part) for part in parts[index:end])
            if key in instances.get(module, {}):
                path.append(key)
                module = instances[module][key]
                index = end
                break
        else:
            path += [bare(part) for part in parts[index:-1]]
            module = None
            break

    # Flops are named after the net they drive, which for an output of an instance
    # is the net of the parent, so the driving instance is looked up in the RTL.
    net = re.match(r"[A-Za-z_]\w*", parts[-1])
    net = net.group(0) if net else ""
    while module and net in drivers.get(module, {}):
        key, net = drivers[module][net]
        path.append(key)
        module = instances[module][key]
    return ".".join(path)


def unit_name(path, top):
    if not path:
        return f"{top} logic"
    for pattern, label in UNITS:
        if re.match(pattern, path):
            return label
    return re.sub(r"^u_", "", bare(path.split(".")[0])).replace("_", " ")


# LABELS
def label_cells(design, directions, blocks, top, instances, drivers):
    seeds, added = {}, {}
    for name, (master, _, _) in design["cells"].items():
        plain = name.replace("\\", "")
        hierarchical = "." in re.sub(r"\[[^\]]*\]", "", plain)
        if FILL.match(master) or master in blocks and not hierarchical:
            continue
        if hierarchical or "$" in plain:
            seeds[name] = unit_name(unit_path(name, top, instances, drivers), top)
            continue
        for pattern, label in ADDED:
            if re.match(pattern, plain):
                added[name] = label
                break

    # Gates keep no hierarchical name after flattening. Each takes the unit of the
    # registers its output reaches first, or else of those that feed it.
    upstream = collections.defaultdict(set)
    downstream = collections.defaultdict(set)
    for connections, uses in design["nets"]:
        sources = [cell for cell, pin in connections
                   if directions.get(design["cells"].get(cell, ("",))[0], {}).get(pin) == "OUTPUT"]
        if "CLOCK" in uses:
            added.update((source, "clock tree") for source in sources if source not in seeds)
            continue
        sinks = [cell for cell, pin in connections
                 if cell != "PIN" and cell not in sources and pin not in ("CLK", "SE")]
        for source in sources:
            for sink in sinks:
                upstream[sink].add(source)
                downstream[source].add(sink)

    labels = dict(seeds)
    for links in (upstream, downstream):
        frontier = sorted(labels)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for neighbour in links[cell]:
                    if neighbour not in labels and neighbour in design["cells"]:
                        votes[neighbour][labels[cell]] += 1
            frontier = sorted(votes)
            for cell in frontier:
                labels[cell] = votes[cell].most_common(1)[0][0]
            frontier = [cell for cell in frontier if design["cells"][cell][0] not in blocks]

    labels.update(added)
    return labels


# DRAWING
# Lettering uses the viewer's screen font, so it keeps its pixel size at any scale.
CHARACTER = 7.5
LINE = 13


def lettering(text, x, y, centred=False):
    shape = db.Text(text, db.Trans(int(x), int(y)))
    if centred:
        shape.halign = db.Text.HAlignCenter
        shape.valign = db.Text.VAlignCenter
    return shape


# The screen font cannot turn, so a narrow block is titled in the layout font, which has
# capitals only.
def upright(text, height, centre):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height * 0.001 / generator.dheight())
    region.transform(db.Trans.R90)
    return region.moved(centre - region.bbox().center())


# A block is titled by its instance, or for a wrapped macro by the wrapper, in words
# (g_row[0].u_row.u_first.u_macro gives "row 0" and "first").
def block_title(name):
    parts = hierarchy(name)
    words = []
    for part in parts[:-1] if len(parts) > 1 else parts:
        word = re.sub(r"^[ug]_", "", part)
        word = re.sub(r"\[(\d+)\]|_(\d+)$", r" \1\2", word).replace("_", " ")
        if not words or words[-1].split()[0] != word:
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--rtl", nargs="*", default=[])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, blocks, directions = read_lef([os.path.join(platform, name) for name in PLATFORM_LEFS]
                                         + arguments.lef)
    design = read_def(arguments.definition)
    missing = sorted({master for master, _, _ in design["cells"].values() if master not in sizes})
    if missing:
        sys.exit(f"picture.py: no LEF macro for {' '.join(missing)}")
    top = re.search(r"^DESIGN\s+(\S+)", open(arguments.definition).read(4096), re.M).group(1)
    instances, drivers = read_rtl(arguments.rtl)
    labels = label_cells(design, directions, blocks, top, instances, drivers)
    for name, (master, _, _) in design["cells"].items():
        if master not in blocks and not FILL.match(master):
            labels.setdefault(name, "other")

    # Picture geometry in nanometres
    scale = 1000 // design["units"]
    die = db.Box(*(value * scale for value in design["die"]))
    pixel = die.width() / (arguments.width - 24)
    margin = int(12 * pixel)

    order = [label for _, label in UNITS] + [f"{top} logic"]
    present = collections.Counter(labels.values())
    logic = [label for label in dict.fromkeys(order + sorted(present))
             if label in present and label not in ADDED_COLORS]
    colors = {label: PALETTE[index % len(PALETTE)] for index, label in enumerate(logic)}
    colors.update(ADDED_COLORS)
    entries = [label for label in logic + list(ADDED_COLORS) if label in present]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    layer = {label: layout.layer(index + 1, 0) for index, label in enumerate(entries)}
    outline = layout.layer(100, 0)
    block_fill = layout.layer(101, 0)
    text = layout.layer(102, 0)
    pin_layers = {"INPUT": layout.layer(103, 0), "OUTPUT": layout.layer(104, 0)}

    # CELLS AND BLOCKS
    block_masters = []
    for name, (master, x, y) in design["cells"].items():
        if FILL.match(master):
            continue
        width, height = (round(value * 1000) for value in sizes[master])
        box = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        if master not in blocks:
            cell.shapes(layer[labels[name]]).insert(box)
            continue
        block_masters.append(master)
        cell.shapes(outline).insert(box)
        cell.shapes(block_fill).insert(box)
        lines = block_title(name)
        if max(len(line) for line in lines) * CHARACTER * pixel > box.width():
            cell.shapes(text).insert(upright(" ".join(lines), 9 * pixel, box.center()))
            continue
        for index, line in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - index) * LINE * pixel
            cell.shapes(text).insert(lettering(line, box.center().x, box.center().y + offset, True))
    cell.shapes(outline).insert(die)

    # PINS
    mark = int(1.5 * pixel)
    for direction, x, y in design["pins"]:
        target = pin_layers["INPUT" if direction == "INPUT" else "OUTPUT"]
        cell.shapes(target).insert(db.Box(x * scale - mark, y * scale - mark,
                                          x * scale + mark, y * scale + mark))

    # LEGEND
    items = [(label, layer[label]) for label in entries]
    items += [(master, block_fill) for master in dict.fromkeys(block_masters)]
    items += [("input pin", pin_layers["INPUT"]), ("output pin", pin_layers["OUTPUT"])]
    swatch = int(9 * pixel)
    column = (max(len(label) for label, _ in items) * CHARACTER + 28) * pixel
    columns = max(1, int((die.width() + margin) // column))
    rows = -(-len(items) // columns)
    for index, (label, target) in enumerate(items):
        x = die.left + int((index // rows) * column)
        y = die.bottom - margin - (index % rows + 1) * int(LINE * 1.2 * pixel)
        cell.shapes(target).insert(db.Box(x, y, x + swatch, y + swatch))
        if target == block_fill:
            cell.shapes(outline).insert(db.Box(x, y, x + swatch, y + swatch))
        shape = lettering(label, x + swatch + 5 * pixel, y + swatch // 2, True)
        shape.halign = db.Text.HAlignLeft
        cell.shapes(text).insert(shape)
    note = "Unnamed gates take the unit of the registers they feed."
    shape = lettering(note, die.left, die.bottom - margin - (rows + 1) * int(LINE * 1.2 * pixel)
                      + swatch // 2, True)
    shape.halign = db.Text.HAlignLeft
    cell.shapes(text).insert(shape)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(block_fill, 0xececec, 0xececec, 1, 0), (outline, 0x404040, 0x404040, 1, 1)]
    styles += [(layer[label], colors[label], colors[label], 1, 0) for label in entries]
    styles += [(pin_layers["INPUT"], 0x000080, 0x000080, 1, 0),
               (pin_layers["OUTPUT"], 0xc00000, 0xc00000, 1, 0), (text, 0, 0, 0, 0)]
    for index, fill, frame, width, pattern in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    area = cell.bbox().enlarged(margin, margin)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, 3, 0,
                                 area.to_dtype(layout.dbu), False)


if __name__ == "__main__":
    main()
