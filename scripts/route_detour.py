#!/usr/bin/env python3
# ============================================================================
# route_detour.py : where the long paths run, and which nets cross the WQE pair
# ============================================================================
#
# Reads:  the routed DEF of a stage (--def, build/qpe/final/qpe.def), the
#         macro LEFs for the macro sizes (--lef, repeated), the split table
#         of scripts/rc_split.tcl (--split), its data nets of each path
#         (--paths, RC_SPLIT_PATHS) and its global-route lengths by layer,
#         from the route guides, of the nets of the paths outside 30 ps
#         and of the clock nets (--lengths, RC_SPLIT_LENGTHS)
# Writes: --out-paths, a row a path outside 30 ps: drawn, global-route and
#         bounding-box length, by layer, wire capacitance in the estimate, in
#         the SPEF and at the layer values, and wire over the WQE pair;
#         --out-nets, the nets of those paths whose drawn wire detours most; --out-crossings, the nets whose drawn wires
#         cross a WQE macro, counted by layer and by the units that they join;
#         --out-clock, the clock nets of the paths (--clock-nets, RC_SPLIT_NETS)
#         by routing rule, with their lengths and their capacitance in the
#         estimate, in the SPEF and at the layer values of --layer-rc times
#         the drawn length; --picture, a PNG of the macros, those paths and
#         those nets, drawn with KLayout
# Checks: every input is there and parsed; every net of the paths is in the
#         DEF and in the lengths file; the two WQE macros are in the DEF.
#         Any miss ends the script with exit 1.
#
# Run with $PYTHON_EXE, which has the klayout module.

import argparse
import collections
import re
import sys

WQE_MACROS = ("u_rx_path.u_wqe_cache.u_wqe_lo.u_macro",
              "u_rx_path.u_wqe_cache.u_wqe_hi.u_macro")
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
TOLERANCE_PS = 30.0
# A wire counts as crossing a macro when this much of it lies over the macro;
# pin access wires at the macro's edge are shorter.
CROSSING_MIN_UM = 2.0
# Cells that pass a signal on unchanged: units are looked for through them
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    print(f"route_detour: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        try:
            with open(lef) as channel:
                for line in channel:
                    found = re.match(r"\s*MACRO\s+(\S+)", line)
                    if found:
                        macro = found.group(1)
                    found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                    if found and macro:
                        sizes[macro] = (float(found.group(1)), float(found.group(2)))
        except OSError as error:
            fail(f"cannot read {lef}: {error}")
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes


def read_def(def_file, macro_sizes):
    """Die, components, macro boxes, and each net's pins and wire segments."""
    dbu = None
    die = None
    masters = {}
    macros = {}
    nets = {}
    section = None
    net = None
    try:
        channel = open(def_file)
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    with channel:
        for line in channel:
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = float(found.group(1))
                found = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if found:
                    die = [float(value) for value in found.groups()]
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*\( (\S+) (\S+) \) (\S+)", line)
                if found:
                    name = unescape(found.group(1))
                    masters[name] = found.group(2)
                    if found.group(2) in macro_sizes:
                        width, height = macro_sizes[found.group(2)]
                        if found.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x = float(found.group(3)) / dbu
                        y = float(found.group(4)) / dbu
                        macros[name] = (x, y, x + width, y + height)
                continue
            # NETS
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                net = {"pins": [], "segments": [], "rule": "default"}
                nets[name] = net
            if net is None:
                continue
            found = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
            if found:
                net["rule"] = found.group(1)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst == "PIN":
                    net["pins"].append(("PIN", unescape(pin)))
                elif not re.match(r"^-?\d+$|^\*$", inst):
                    net["pins"].append((unescape(inst), unescape(pin)))
            found = re.match(r"(?:\+ ROUTED|NEW) (\S+)(?: \S+)*? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)",
                             stripped)
            if found:
                layer, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                net["segments"].append((layer, float(x0) / dbu, float(y0) / dbu,
                                        float(x1) / dbu, float(y1) / dbu))
    if dbu is None or die is None or not nets:
        fail(f"{def_file} has no units, die area or nets")
    die = [value / dbu for value in die]
    return die, masters, macros, nets


def overlap(segment, box):
    """Length of a wire segment that lies over a box, in um."""
    layer, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 < y0 < by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 < x0 < bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0.0


def unit_of(instance):
    """The unit of a hierarchical instance name: up to two u_ levels."""
    parts = instance.split(".")[:-1]
    unit = []
    for part in parts:
        if not part.startswith("u_") or len(unit) == 2:
            break
        unit.append(part)
    return ".".join(unit)


def net_units(name, nets, pins_of_instance, masters, macros):
    """Units that a net joins, looked for through buffers and inverters."""
    units = set()
    seen = {name}
    todo = [(name, 0)]
    while todo:
        current, depth = todo.pop()
        for inst, pin in nets[current]["pins"]:
            if inst == "PIN":
                units.add("port " + re.sub(r"\[\d+\]$", "", pin))
            elif inst in macros:
                units.add(inst.replace("u_rx_path.u_wqe_cache.", "") + "/" + re.sub(r"\[\d+\]$", "", pin))
            elif unit_of(inst):
                units.add(unit_of(inst))
            elif PASS_CELLS.match(masters.get(inst, "")) and depth < 8:
                for other in pins_of_instance[inst]:
                    if other not in seen:
                        seen.add(other)
                        todo.append((other, depth + 1))
    return units


def read_table(path, columns):
    try:
        with open(path) as channel:
            lines = [line.rstrip("\n") for line in channel if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_lengths(path):
    """Global-route length by layer of each net, from the route guides."""
    lengths = {}
    for row in read_table(path, ("net", "total_um", *LAYERS, "cap_gr_ff", "cap_ex_ff")):
        try:
            lengths[unescape(row["net"])] = {"total": float(row["total_um"]),
                                             "cap_gr_ff": float(row["cap_gr_ff"]),
                                             "cap_ex_ff": float(row["cap_ex_ff"]),
                                             **{layer: float(row[layer]) for layer in LAYERS}}
        except ValueError:
            fail(f"unparsed row in {path}: {row}")
    if not lengths:
        fail(f"no lengths in {path}")
    return lengths


def read_layer_capacitance(path):
    """Capacitance per um of each routing layer, from set_layer_rc lines."""
    values = {}
    try:
        with open(path) as channel:
            for line in channel:
                found = re.match(r"set_layer_rc -layer (\S+) .*-capacitance (\S+)", line)
                if found:
                    values[found.group(1)] = float(found.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for layer in LAYERS:
        if layer not in values:
            fail(f"{path} has no capacitance for {layer}")
    return values


def draw(picture, die, macros, highlighted, crossing, nets):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("qpe")
    layer_die = layout.layer(1, 0)
    layer_macro = layout.layer(2, 0)
    layer_wqe = layout.layer(3, 0)
    layer_crossing = layout.layer(4, 0)
    layer_path = layout.layer(5, 0)
    layer_text = layout.layer(6, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layer_die).insert(box(*die))
    for name, coords in macros.items():
        top.shapes(layer_wqe if name in WQE_MACROS else layer_macro).insert(box(*coords))
    for name in WQE_MACROS:
        label = name.split(".")[-2]
        top.shapes(layer_text).insert(db.DText(label, db.DTrans(macros[name][0] + 1, macros[name][3] + 2), 5.0, -1))
    legend = ("orange: nets of the paths outside 30 ps; blue: nets with drawn wire over the WQE pair; "
              "red frames: u_wqe_lo and u_wqe_hi; grey: other macros")
    top.shapes(layer_text).insert(db.DText(legend, db.DTrans(die[0] + 3, die[1] + 3), 4.0, -1))
    for names, layer, width in ((crossing, layer_crossing, 0.35), (highlighted, layer_path, 0.9)):
        for name in names:
            for _, x0, y0, x1, y1 in nets[name]["segments"]:
                if (x0, y0) != (x1, y1):
                    top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    # The last layer of the list is drawn on top
    for layer, colour, dither, frame in ((layer_die, 0x000000, 1, 1), (layer_macro, 0x9a9a9a, 2, 1),
                                         (layer_crossing, 0x7fa8e8, 0, 1), (layer_path, 0xff8c00, 0, 1),
                                         (layer_wqe, 0xd00000, 1, 3), (layer_text, 0x000000, 1, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    width = 1200
    height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(picture, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--split", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--out-paths", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--out-crossings", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--out-clock", required=True)
    arguments = parser.parse_args()

    split = read_table(arguments.split, ("endpoint", "difference_ps"))
    path_nets = {row["endpoint"]: row["nets"].split()
                 for row in read_table(arguments.paths, ("endpoint", "nets"))}
    lengths = read_lengths(arguments.lengths)
    sizes = read_macro_sizes(arguments.lef)
    die, masters, macros, nets = read_def(arguments.def_file, sizes)
    for macro in WQE_MACROS:
        if macro not in macros:
            fail(f"macro {macro} is not in {arguments.def_file}")
    wqe_boxes = [macros[macro] for macro in WQE_MACROS]

    pins_of_instance = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, _ in net["pins"]:
            pins_of_instance[inst].append(name)

    def drawn_by_layer(name):
        by_layer = collections.Counter()
        for segment in nets[name]["segments"]:
            by_layer[segment[0]] += abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
        return by_layer

    def bounding_half_perimeter(name):
        points = [(s[1], s[2]) for s in nets[name]["segments"]] + [(s[3], s[4]) for s in nets[name]["segments"]]
        if not points:
            return 0.0
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    def bounding_box(name):
        segments = nets[name]["segments"]
        xs = [s[1] for s in segments] + [s[3] for s in segments]
        ys = [s[2] for s in segments] + [s[4] for s in segments]
        return f"({min(xs):.0f},{min(ys):.0f})-({max(xs):.0f},{max(ys):.0f})"

    def over_wqe(name):
        return sum(overlap(segment, box) for segment in nets[name]["segments"] for box in wqe_boxes)

    # Paths outside the tolerance
    outside = [row for row in split if abs(float(row["difference_ps"])) > TOLERANCE_PS]
    if not outside:
        fail("no path outside 30 ps in the split table")
    highlighted = set()
    net_rows = {}
    layer_cap = read_layer_capacitance(arguments.layer_rc)

    def add_net(totals, name):
        if name not in nets:
            fail(f"net {name} is not in {arguments.def_file}")
        if name not in lengths:
            fail(f"net {name} is not in {arguments.lengths}")
        by_layer = drawn_by_layer(name)
        totals["box"] += bounding_half_perimeter(name)
        totals["drawn"] += sum(by_layer.values())
        totals["gr"] += lengths[name]["total"]
        for layer in LAYERS:
            totals["drawn_" + layer] += by_layer[layer]
            totals["gr_" + layer] += lengths[name][layer]
            totals["cap_layer_values"] += by_layer[layer] * layer_cap[layer]
            totals["cap_layer_values_gr"] += lengths[name][layer] * layer_cap[layer]
        totals["cap_gr"] += lengths[name]["cap_gr_ff"]
        totals["cap_ex"] += lengths[name]["cap_ex_ff"]
        over = over_wqe(name)
        totals["over"] += over
        totals["crossing"] += over > CROSSING_MIN_UM
        net_rows[name] = (by_layer, over)

    def path_row(label, difference, count, totals):
        return "\t".join([label, difference, str(count),
                          *[f"{totals[key]:.1f}" for key in ("box", "drawn", "gr")],
                          *[f"{totals['drawn_' + layer]:.1f}" for layer in LAYERS],
                          *[f"{totals['gr_' + layer]:.1f}" for layer in LAYERS],
                          *[f"{totals[key]:.1f}" for key in ("cap_gr", "cap_ex", "cap_layer_values",
                                                             "cap_layer_values_gr")],
                          f"{totals['over']:.1f}", str(totals["crossing"])]) + "\n"

    with open(arguments.out_paths, "w") as table:
        table.write(f"# routed DEF: {arguments.def_file}; lengths (um): box, half perimeter of the drawn wire's "
                    "bounding box; drawn, routed DEF; gr, global route from the guides; wire capacitance (fF): "
                    "estimate, SPEF, layer values times drawn length, layer values times global-route length; last row: each net of the paths once\n")
        table.write("\t".join(["endpoint", "difference_ps", "nets", "box_um", "drawn_um", "gr_um",
                               *[f"drawn_{layer}" for layer in LAYERS], *[f"gr_{layer}" for layer in LAYERS],
                               "cap_gr_ff", "cap_ex_ff", "cap_layer_values_ff", "cap_layer_values_gr_ff",
                               "over_wqe_um", "nets_over_wqe"]) + "\n")
        for row in outside:
            endpoint = row["endpoint"]
            if endpoint not in path_nets:
                fail(f"no nets for {endpoint} in {arguments.paths}")
            totals = collections.Counter()
            for name in path_nets[endpoint]:
                add_net(totals, name)
                highlighted.add(name)
            table.write(path_row(endpoint, row["difference_ps"], len(path_nets[endpoint]), totals))
        totals = collections.Counter()
        for name in sorted(highlighted):
            add_net(totals, name)
        table.write(path_row("all nets of these paths", "-", len(highlighted), totals))

    # Nets of those paths whose drawn wire runs longest beyond its bounding box
    excess = sorted(net_rows, key=lambda name: sum(net_rows[name][0].values()) - bounding_half_perimeter(name),
                    reverse=True)
    with open(arguments.out_nets, "w") as table:
        table.write("# nets of the paths outside 30 ps, the 40 whose drawn wire runs longest beyond the half "
                    "perimeter of its bounding box (um); layers as layer:um\n")
        table.write("net\tbox_um\tdrawn_um\tgr_um\tover_wqe_um\tdrawn_layers\tgr_layers\tbounding_box_um\n")
        for name in excess[:40]:
            by_layer, over = net_rows[name]
            drawn_layers = " ".join(f"{layer}:{by_layer[layer]:.0f}" for layer in LAYERS if by_layer[layer] >= 0.5)
            gr_layers = " ".join(f"{layer}:{lengths[name][layer]:.0f}" for layer in LAYERS
                                 if lengths[name][layer] >= 0.5)
            table.write(f"{name}\t{bounding_half_perimeter(name):.1f}\t{sum(by_layer.values()):.1f}\t"
                        f"{lengths[name]['total']:.1f}\t{over:.1f}\t{drawn_layers}\t{gr_layers}\t"
                        f"{bounding_box(name)}\n")

    # Nets whose drawn wires cross a WQE macro
    crossing = {}
    for name, net in nets.items():
        by_layer = collections.Counter()
        for segment in net["segments"]:
            for box in wqe_boxes:
                by_layer[segment[0]] += overlap(segment, box)
        if sum(by_layer.values()) > CROSSING_MIN_UM:
            crossing[name] = by_layer
    if not crossing:
        fail("no net crosses the WQE pair; the DEF's wires were not read")
    with open(arguments.out_crossings, "w") as table:
        table.write(f"# nets with more than {CROSSING_MIN_UM} um of drawn wire over u_wqe_lo or u_wqe_hi, "
                    f"from {arguments.def_file}\n")
        table.write("group\tkey\tnets\tum_over_wqe\n")
        for layer in LAYERS:
            on_layer = [name for name in crossing if crossing[name][layer] > CROSSING_MIN_UM]
            table.write(f"layer\t{layer}\t{len(on_layer)}\t{sum(crossing[name][layer] for name in crossing):.0f}\n")
        table.write(f"all\tany layer\t{len(crossing)}\t{sum(sum(c.values()) for c in crossing.values()):.0f}\n")
        by_units = collections.defaultdict(list)
        for name in crossing:
            by_units[" + ".join(sorted(net_units(name, nets, pins_of_instance, masters, macros)))].append(name)
        for key, names in sorted(by_units.items(), key=lambda item: -len(item[1]))[:40]:
            table.write(f"units\t{key or 'none found'}\t{len(names)}\t"
                        f"{sum(sum(crossing[name].values()) for name in names):.0f}\n")
        on_paths = [name for name in crossing if name in highlighted]
        table.write(f"paths\tnets of the paths outside 30 ps\t{len(on_paths)}\t"
                    f"{sum(sum(crossing[name].values()) for name in on_paths):.0f}\n")

    # Clock nets by routing rule: lengths, and capacitance three ways
    groups = collections.defaultdict(collections.Counter)
    for row in read_table(arguments.clock_nets, ("net", "cap_gr_ff", "cap_ex_ff", "res_gr_ohm", "res_ex_ohm")):
        name = unescape(row["net"])
        if name not in nets or name not in lengths:
            fail(f"clock net {name} is not in the DEF or the lengths")
        group = groups[nets[name]["rule"]]
        group["nets"] += 1
        by_layer = drawn_by_layer(name)
        for layer in LAYERS:
            group["drawn_" + layer] += by_layer[layer]
            group["gr_" + layer] += lengths[name][layer]
            group["cap_layer_values"] += by_layer[layer] * layer_cap[layer]
        for key in ("cap_gr_ff", "cap_ex_ff", "res_gr_ohm", "res_ex_ohm"):
            group[key] += float(row[key])
    with open(arguments.out_clock, "w") as table:
        table.write("# clock nets of the 200 paths by routing rule: lengths (um) drawn in the DEF and of the "
                    "global routes; wire capacitance (fF) of the estimate, of the SPEF, and of the layer values "
                    "times the drawn length; resistance (ohm)\n")
        table.write("\t".join(["rule", "nets", "drawn_um", "gr_um", *[f"drawn_{layer}" for layer in LAYERS],
                               *[f"gr_{layer}" for layer in LAYERS], "cap_gr_ff", "cap_ex_ff",
                               "cap_layer_values_ff", "res_gr_ohm", "res_ex_ohm"]) + "\n")
        for rule, group in sorted(groups.items()):
            drawn = sum(group["drawn_" + layer] for layer in LAYERS)
            routed = sum(group["gr_" + layer] for layer in LAYERS)
            table.write("\t".join([rule, str(group["nets"]), f"{drawn:.0f}", f"{routed:.0f}",
                                   *[f"{group['drawn_' + layer]:.0f}" for layer in LAYERS],
                                   *[f"{group['gr_' + layer]:.0f}" for layer in LAYERS],
                                   *[f"{group[key]:.1f}" for key in ("cap_gr_ff", "cap_ex_ff", "cap_layer_values",
                                                                     "res_gr_ohm", "res_ex_ohm")]]) + "\n")

    draw(arguments.picture, die, macros, sorted(highlighted), sorted(crossing), nets)
    print(f"route_detour: {len(outside)} paths outside 30 ps, {len(highlighted)} nets on them, "
          f"{len(crossing)} nets cross the WQE pair; picture {arguments.picture}")


if __name__ == "__main__":
    main()
