import argparse
import math
import os
import sys

parser = argparse.ArgumentParser(description="Picture of the core_clk tree as flylines from each driver to its loads.")
steps = parser.add_subparsers(dest="step", required=True)
extract_step = steps.add_parser("extract", help="walk the tree in a database (openroad -python)")
extract_step.add_argument("database")
extract_step.add_argument("map", help="text file of boxes and lines in um")
draw_step = steps.add_parser("draw", help="draw the text file into a PNG (KLayout Python)")
draw_step.add_argument("map")
draw_step.add_argument("png")
draw_step.add_argument("--width", type=int, default=1200, help="picture width in pixels (1200)")
arguments = parser.parse_args()


def fail(message):
    print(f"clock_picture: {message}", file=sys.stderr)
    sys.exit(1)


def extract():
    import odb

    if os.path.exists(arguments.map):
        os.remove(arguments.map)
    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"no block in {arguments.database}")
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}"

    def centre(box):
        return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu

    # ROOT
    clock = "core_clk"
    port = block.findBTerm(clock)
    if port is None:
        fail(f"no port {clock} in {arguments.database}")
    root_net = port.getNet()
    if root_net is None:
        fail(f"port {clock} has no net")

    # WALK
    # Every input pin on a tree net is a load. A buffer or inverter (one input, one output) or a clock gate carries
    # the walk on to its output net. The tree stage's dummy loads are buffers and inverters whose outputs are left
    # open, so they are loads and not drivers. Every other load is a sink.
    lines = []
    gates = []
    levels = {}
    sinks = {"flop": 0, "sram": 0, "other": 0}
    others = []
    dummies = 0
    gate_sinks = {"sram": 0, "register": 0}
    front = [(root_net, 0, centre(port.getBBox()), "port")]
    seen = set()
    while front:
        net, level, origin, kind = front.pop()
        if net.getId() in seen:
            fail(f"net {net.getName()} is reached twice")
        seen.add(net.getId())
        row = levels.setdefault(level, {"port": 0, "buffer": 0, "inverter": 0, "gate": 0, "loads": 0})
        row[kind] += 1
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        row["loads"] += len(loads)
        macro_loads = 0
        for load in loads:
            inst = load.getInst()
            master = inst.getMaster()
            target = centre(inst.getBBox())
            lines.append(f"line {level} {origin[0]:.3f} {origin[1]:.3f} {target[0]:.3f} {target[1]:.3f}")
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if master.isBlock():
                sinks["sram"] += 1
                macro_loads += 1
            elif master.getName().startswith("ICG") and load.getMTerm().getName() == "CLK":
                gates.append(f"gate {microns(inst.getBBox())}")
                output = inst.findITerm("GCLK").getNet()
                if output is None:
                    fail(f"clock gate {inst.getName()} has no output net")
                front.append((output, level + 1, target, "gate"))
            elif master.isSequential():
                sinks["flop"] += 1
            elif len(inputs) == 1 and len(outputs) == 1:
                output = outputs[0].getNet()
                if output is None:
                    dummies += 1
                else:
                    front.append((output, level + 1, target, "inverter" if "INV" in master.getName() else "buffer"))
            else:
                sinks["other"] += 1
                others.append(f"{inst.getName()}/{load.getMTerm().getName()}")
        if kind == "gate":
            gate_sinks["sram" if macro_loads else "register"] += 1

    # SUMMARY
    print(f"clock_picture: {clock} tree of {arguments.database}")
    print(f"{'level':>5} {'buffers':>8} {'inverters':>10} {'gates':>6} {'loads':>6}")
    for level in sorted(levels):
        row = levels[level]
        if row["port"]:
            print(f"{level:>5} {'port':>8} {'':>10} {'':>6} {row['loads']:>6}")
        else:
            print(f"{level:>5} {row['buffer']:>8} {row['inverter']:>10} {row['gate']:>6} {row['loads']:>6}")
    drivers = sum(row["buffer"] + row["inverter"] + row["gate"] for row in levels.values())
    print(f"levels {len(levels)}, drivers {drivers} besides the port")
    print(f"clock gates {len(gates)}: {gate_sinks['register']} on registers, {gate_sinks['sram']} on SRAM clock pins")
    print(f"sinks {sum(sinks.values())}: {sinks['flop']} flops, {sinks['sram']} SRAM clock pins, "
          f"{sinks['other']} other pins")
    print(f"dummy loads {dummies}")
    for name in others[:10]:
        print(f"other sink {name}")
    if len(levels) < 2:
        fail(f"no tree on {clock}: its net {root_net.getName()} drives no buffer, inverter or clock gate")
    if sinks["flop"] == 0 or sinks["sram"] == 0:
        fail(f"{sinks['flop']} flops and {sinks['sram']} SRAM clock pins reached on {clock}")

    # MAP
    blockages = list(block.getBlockages())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not blockages or not macros:
        fail(f"{len(blockages)} placement blockages and {len(macros)} macros in {arguments.database}")
    with open(arguments.map, "w") as out:
        out.write(f"die {microns(block.getDieArea())}\n")
        for blockage in blockages:
            out.write(f"keepout {microns(blockage.getBBox())}\n")
        for inst in macros:
            out.write(f"sram {microns(inst.getBBox())}\n")
        out.write(f"port {microns(port.getBBox())}\n")
        out.write("".join(line + "\n" for line in gates))
        out.write("".join(line + "\n" for line in lines))
    print(f"clock_picture: {len(lines)} flylines written to {arguments.map}")


def draw():
    import klayout.db as db
    import klayout.lay as lay

    # MAP
    shapes = {"die": [], "keepout": [], "sram": [], "port": [], "gate": []}
    lines = {}
    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    if not os.path.isfile(arguments.map):
        fail(f"no map {arguments.map}")
    with open(arguments.map) as map_file:
        for number, text in enumerate(map_file, 1):
            fields = text.split()
            try:
                if fields[0] == "line":
                    level = int(fields[1])
                    x0, y0, x1, y1 = map(float, fields[2:])
                    lines.setdefault(level, []).append(db.DEdge(x0, y0, x1, y1))
                else:
                    x0, y0, x1, y1 = map(float, fields[1:])
                    shapes[fields[0]].append(db.DBox(x0, y0, x1, y1))
            except (IndexError, KeyError, ValueError):
                fail(f"{arguments.map} line {number} is not understood: {text.strip()}")
    if len(shapes["die"]) != 1:
        fail(f"{arguments.map} holds {len(shapes['die'])} die lines, not one")
    if not lines:
        fail(f"{arguments.map} holds no flylines")

    # LAYERS
    # Six colours run from dark at the root to light at the leaves. The tree has about twice as many levels as
    # colours, so the levels are shared out evenly over the colours rather than leaving most of the tree in the last
    # one. The upper levels are drawn wider because they have few lines.
    level_colours = [0x3b0f70, 0x8c2981, 0xc33c70, 0xef6a3c, 0xfca636, 0xf0f921]
    level_widths = [4, 3, 3, 2, 1, 1]
    depth = max(lines) + 1
    band = {level: min(level * len(level_colours) // depth, len(level_colours) - 1) for level in range(depth)}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    styles = []

    def add_layer(colour, width, fill, frame=None):
        index = len(styles) + 1
        styles.append((index, colour, frame or colour, width, fill))
        return layout.layer(index, 0)

    die_layer = add_layer(0x606060, 2, False)
    keepout_layer = add_layer(0x505050, 1, True)
    sram_layer = add_layer(0x3d6b22, 2, True, 0x9acd32)
    line_layers = [add_layer(colour, width, False) for colour, width in zip(level_colours, level_widths)]
    gate_layer = add_layer(0x00e5ff, 2, True)
    port_layer = add_layer(0xffffff, 2, True)

    top.shapes(die_layer).insert(db.DPolygon(shapes["die"][0]))
    for box in shapes["keepout"]:
        top.shapes(keepout_layer).insert(box)
    for box in shapes["sram"]:
        top.shapes(sram_layer).insert(box)
    for level in sorted(lines, reverse=True):
        layer = line_layers[band[level]]
        for edge in lines[level]:
            top.shapes(layer).insert(edge)

    # The cells are under a micron across, so gates and the port are drawn at least 6 pixels wide.
    die = shapes["die"][0]
    margin = 0.03 * max(die.width(), die.height())
    box = db.DBox(die.left - margin, die.bottom - 2.5 * margin, die.right + margin, die.top + margin)
    width = arguments.width
    height = round(width * box.height() / box.width())
    scale = width / box.width()
    smallest = 6 / scale
    for name, layer in (("gate", gate_layer), ("port", port_layer)):
        for mark in shapes[name]:
            middle = mark.center()
            half_width = max(mark.width(), smallest) / 2
            half_height = max(mark.height(), smallest) / 2
            top.shapes(layer).insert(db.DBox(middle.x - half_width, middle.y - half_height,
                                             middle.x + half_width, middle.y + half_height))

    # RENDER SETTINGS
    # The scale bar is an annotation between two points in um, as in the layout picture, so it does not depend on
    # the grid settings or the database unit.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ruler-color", "#ffffff")
    view.set_config("ruler-halo", "true")
    view.set_config("default-font-size", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, frame, line_width, fill in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = 0 if fill else 1
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # SCALE BAR
    # A length of 1, 2 or 5 times a power of ten, at most an eighth of the width, at the lower left.
    target = box.width() / 8
    exponent = math.floor(math.log10(target))
    bar_length = max(step * 10 ** exponent for step in (1, 2, 5) if step * 10 ** exponent <= target)
    bar = lay.Annotation()
    bar.p1 = db.DPoint(box.left + 20 / scale, box.bottom + 20 / scale)
    bar.p2 = db.DPoint(box.left + 20 / scale + bar_length, box.bottom + 20 / scale)
    bar.style = lay.Annotation.StyleRuler
    bar.fmt = f"{bar_length:g} um"
    view.insert_annotation(bar)

    # RENDER
    view.save_image_with_options(arguments.png, width, height, 0, 1, 0, box, False)
    if not os.path.isfile(arguments.png) or not os.path.getsize(arguments.png):
        fail(f"no picture written to {arguments.png}")
    count = sum(len(edges) for edges in lines.values())
    print(f"clock_picture: {arguments.png} {width} x {height}, die {die.width():g} x {die.height():g} um, "
          f"scale bar {bar_length:g} um, {count} flylines on {len(lines)} levels, {len(shapes['gate'])} clock gates")
    for colour in sorted(set(band.values())):
        shared = [level for level in band if band[level] == colour]
        print(f"colour {colour} #{level_colours[colour]:06x}: levels {shared[0]} to {shared[-1]}, "
              f"{sum(len(lines.get(level, [])) for level in shared)} flylines")


if arguments.step == "extract":
    extract()
else:
    draw()
