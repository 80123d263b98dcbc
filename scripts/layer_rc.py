#!/usr/bin/env python3
# ============================================================================
# layer_rc.py : layer RC fitted to and checked against extraction
# ============================================================================
#
# Reads:  a routed DEF and the SPEF extracted from it (sign-off's, see
#         layer-rc-fit in flow/back_end.mk)
#         macros: also the macros' LEF files, for their outlines
# Writes: fit: a Tcl file of set_layer_rc and set_wire_rc values
#         scale: a copy of a layer RC file with every capacitance scaled
#         macros: a table of capacitance per um on each layer, fitted
#         apart for wire over a macro and for wire elsewhere
# Checks: check: per-layer wire capacitance of a Tcl file within 5% of
#         extraction, each net's share on a layer by its length there
#
# Usage:  layer_rc.py fit    DEF SPEF OUT.tcl
#         layer_rc.py check  DEF SPEF RC.tcl [TABLE.tsv]
#         layer_rc.py scale  RC.tcl FACTOR OUT.tcl
#         layer_rc.py macros DEF SPEF TABLE.tsv MACRO.lef...

import re
import sys

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CAPACITANCE_TOLERANCE = 0.05
SHORTEST_NET_UM = 2.0


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Routed DEF: wire length per layer and via count per cut layer of each net
# ----------------------------------------------------------------------------
def read_def(path, boxes=None):
    nets = {}
    clock_nets = set()
    units = 1000.0
    in_nets = False
    name = None
    layer = None
    last_point = None
    point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = plain_name(words[1])
                nets[name] = {"length": dict.fromkeys(SIGNAL_LAYERS + ["M1"], 0.0),
                              "over": dict.fromkeys(SIGNAL_LAYERS + ["M1"], 0.0),
                              "vias": dict.fromkeys(CUT_LAYERS, 0)}
                layer = None
            if name is None:
                continue
            if "CLOCK" in words and "USE" in words:
                clock_nets.add(name)
            for keyword in ("ROUTED", "NEW", "FIXED", "COVER"):
                if keyword in words:
                    layer = words[words.index(keyword) + 1]
                    last_point = None
            if layer is None:
                continue
            body = line
            if "RECT" in body:
                body = body[:body.index("RECT")]
            for x_text, y_text in point_pattern.findall(body):
                x = last_point[0] if x_text == "*" else float(x_text)
                y = last_point[1] if y_text == "*" else float(y_text)
                if last_point is not None and layer in nets[name]["length"]:
                    nets[name]["length"][layer] += (abs(x - last_point[0]) + abs(y - last_point[1])) / units
                    if boxes:
                        nets[name]["over"][layer] += length_inside(last_point, (x, y), boxes) / units
                last_point = (x, y)
            for word in words:
                match = re.match(r"VIA(\d)(\d)", word)
                if match:
                    nets[name]["vias"]["V" + match.group(1)] += 1
    return nets, clock_nets


# Length of a horizontal or vertical segment that lies inside any box
def length_inside(start, end, boxes):
    inside = 0.0
    for x0, y0, x1, y1 in boxes:
        if start[0] == end[0]:
            if x0 <= start[0] <= x1:
                low, high = max(min(start[1], end[1]), y0), min(max(start[1], end[1]), y1)
                inside += max(0.0, high - low)
        elif y0 <= start[1] <= y1:
            low, high = max(min(start[0], end[0]), x0), min(max(start[0], end[0]), x1)
            inside += max(0.0, high - low)
    return inside


# Outlines of the placed macros, in DEF units, from the DEF's components
# and the macros' LEF sizes
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            match = component.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)), float(match.group(4))
                boxes.append((x, y, x + width * units, y + height * units))
            if words[:1] == ["NETS"]:
                break
    if not boxes:
        sys.exit("layer_rc: no placed macro of %s found in %s" % (" ".join(lef_paths), def_path))
    return boxes


# ----------------------------------------------------------------------------
# SPEF: total capacitance (fF) and summed resistance (ohm) of each net
# ----------------------------------------------------------------------------
def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    cap_unit = 1000.0
    res_unit = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = plain_name(names.get(words[1], words[1]))
                capacitance[net] = float(words[2]) * cap_unit
                resistance[net] = 0.0
                section = None
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = None
                net = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "res" and net is not None and len(words) == 4:
                resistance[net] += float(words[3]) * res_unit
    return capacitance, resistance


# ----------------------------------------------------------------------------
# Nets that both files hold, as matrices
# ----------------------------------------------------------------------------
def table(def_nets, capacitance, resistance):
    names = [name for name, data in def_nets.items()
             if name in capacitance
             and sum(data["length"][layer] for layer in SIGNAL_LAYERS) >= SHORTEST_NET_UM]
    length = np.array([[def_nets[n]["length"][layer] for layer in SIGNAL_LAYERS] for n in names])
    vias = np.array([[def_nets[n]["vias"][cut] for cut in CUT_LAYERS] for n in names], dtype=float)
    cap = np.array([capacitance[n] for n in names])
    res = np.array([resistance[n] for n in names])
    return names, length, vias, cap, res


def fit(def_path, spef_path, out_path):
    def_nets, clock_nets = read_def(def_path)
    capacitance, resistance = read_spef(spef_path)
    names, length, vias, cap, res = table(def_nets, capacitance, resistance)

    # Least squares with each net weighted by 1/length, as the spread of a
    # net's capacitance grows with its length. The fit then meets the check
    # below: each layer's length-shared capacitance equals extraction.
    weight = np.sqrt(1.0 / length.sum(axis=1))
    cap_per_um, *_ = np.linalg.lstsq(length * weight[:, None], cap * weight, rcond=None)

    # Resistance per um of each layer and per cut, same weights
    regressors = np.hstack([length, vias]) * weight[:, None]
    res_fit, *_ = np.linalg.lstsq(regressors, res * weight, rcond=None)
    res_per_um = res_fit[:len(SIGNAL_LAYERS)]
    res_per_cut = res_fit[len(SIGNAL_LAYERS):]
    if (cap_per_um <= 0).any() or (res_per_um <= 0).any():
        sys.exit("layer_rc: a fitted layer value is not positive: %s %s" % (cap_per_um, res_per_um))

    # Wire values by the layer use of signal and of clock nets
    is_clock = np.array([n in clock_nets for n in names])
    def weighted(values, rows):
        share = length[rows].sum(axis=0)
        return float((values * share).sum() / share.sum())

    with open(out_path, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# layer_rc.tcl : layer RC fitted to extraction of the block\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Generated by scripts/layer_rc.py from %d routed nets\n" % len(names))
        out.write("# Layout: %s\n# Extraction: %s\n" % (def_path, spef_path))
        out.write("# Units: kohm and fF per um, kohm per cut\n\n")
        out.write("# Routing layers\n")
        for index, layer in enumerate(SIGNAL_LAYERS):
            out.write("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n"
                      % (layer, res_per_um[index] / 1000.0, cap_per_um[index]))
        out.write("\n# Cut layers\n")
        for index, cut in enumerate(CUT_LAYERS):
            if res_per_cut[index] > 0 and vias[:, index].sum() > 100:
                out.write("set_layer_rc -via %s -resistance %.5e\n" % (cut, res_per_cut[index] / 1000.0))
        out.write("\n# Wires by the layer use of signal and clock nets\n")
        out.write("set_wire_rc -signal -resistance %.5e -capacitance %.5e\n"
                  % (weighted(res_per_um, ~is_clock) / 1000.0, weighted(cap_per_um, ~is_clock)))
        out.write("set_wire_rc -clock -resistance %.5e -capacitance %.5e\n"
                  % (weighted(res_per_um, is_clock) / 1000.0, weighted(cap_per_um, is_clock)))
    print("layer_rc: fitted %d nets, wrote %s" % (len(names), out_path))


# ----------------------------------------------------------------------------
# Check a Tcl file's capacitance per layer against extraction
# ----------------------------------------------------------------------------
def read_rc_file(path):
    values = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                values[match.group(1)] = float(match.group(3))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in values]
    if missing:
        sys.exit("layer_rc: %s sets no capacitance for %s" % (path, " ".join(missing)))
    return np.array([values[layer] for layer in SIGNAL_LAYERS])


def check(def_path, spef_path, rc_path, table_path=None):
    def_nets, _ = read_def(def_path)
    capacitance, resistance = read_spef(spef_path)
    names, length, vias, cap, res = table(def_nets, capacitance, resistance)
    cap_per_um = read_rc_file(rc_path)
    estimate = length @ cap_per_um
    share = length / length.sum(axis=1, keepdims=True)

    # Each net's capacitance, extracted and estimated, is shared among its
    # layers by its wire length on each
    failed = False
    lines = ["layer\tnets\tlength_um\textracted_ff\testimated_ff\terror_pct\tresult"]
    for index, layer in enumerate(SIGNAL_LAYERS):
        rows = length[:, index] > 0
        extracted = (cap * share[:, index]).sum()
        estimated = (estimate * share[:, index]).sum()
        error = estimated / extracted - 1.0
        result = "pass" if abs(error) <= CAPACITANCE_TOLERANCE else "FAIL"
        failed |= result == "FAIL"
        lines.append("%s\t%d\t%.0f\t%.1f\t%.1f\t%+.2f\t%s"
                     % (layer, int(rows.sum()), length[:, index].sum(), extracted, estimated,
                        100 * error, result))
    total_error = estimate.sum() / cap.sum() - 1.0
    lines.append("all\t%d\t%.0f\t%.1f\t%.1f\t%+.2f\t-"
                 % (len(names), length.sum(), cap.sum(), estimate.sum(), 100 * total_error))
    text = "\n".join(lines)
    print(text)
    if table_path:
        with open(table_path, "w") as out:
            out.write(text + "\n")
    if failed:
        print("layer_rc: FAIL, per-layer wire capacitance outside %.0f%% of extraction"
              % (100 * CAPACITANCE_TOLERANCE))
        sys.exit(1)
    print("layer_rc: pass, every layer within %.0f%% of extraction" % (100 * CAPACITANCE_TOLERANCE))


# ----------------------------------------------------------------------------
# A copy of a layer RC file with every capacitance scaled by one factor
# ----------------------------------------------------------------------------
def scale(rc_path, factor_text, out_path):
    factor = float(factor_text)
    pattern = re.compile(r"^(set_(?:layer|wire)_rc\s.*-capacitance\s+)(\S+)(.*)$")
    scaled = 0
    with open(rc_path) as handle, open(out_path, "w") as out:
        out.write("# %s with every capacitance times %s (layer_rc.py scale)\n" % (rc_path, factor_text))
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                line = "%s%.5e%s\n" % (match.group(1), float(match.group(2)) * factor, match.group(3))
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit("layer_rc: %s sets no capacitance" % rc_path)
    print("layer_rc: scaled %d capacitances by %s, wrote %s" % (scaled, factor_text, out_path))


# ----------------------------------------------------------------------------
# Capacitance per um on each layer, fitted apart over macros and elsewhere
# ----------------------------------------------------------------------------
def macros(def_path, spef_path, table_path, *lef_paths):
    boxes = macro_boxes(def_path, lef_paths)
    def_nets, _ = read_def(def_path, boxes)
    capacitance, resistance = read_spef(spef_path)
    names, length, vias, cap, res = table(def_nets, capacitance, resistance)
    over = np.array([[def_nets[n]["over"][layer] for layer in SIGNAL_LAYERS] for n in names])
    elsewhere = length - over
    # Same weights as the fit. A layer with under 100 um over macros (pin
    # access at their edges) keeps one value: so short a length fits noise
    used = over.sum(axis=0) >= 100.0
    regressors = np.hstack([elsewhere, over[:, used]])
    weight = np.sqrt(1.0 / length.sum(axis=1))
    values, *_ = np.linalg.lstsq(regressors * weight[:, None], cap * weight, rcond=None)
    over_values = dict(zip([l for l, u in zip(SIGNAL_LAYERS, used) if u], values[len(SIGNAL_LAYERS):]))
    lines = ["layer\tlength_um\tover_macro_um\tfF_per_um_elsewhere\tfF_per_um_over_macro\tratio"]
    for index, layer in enumerate(SIGNAL_LAYERS):
        over_value = over_values.get(layer)
        lines.append("%s\t%.0f\t%.0f\t%.4f\t%s\t%s" % (
            layer, length[:, index].sum(), over[:, index].sum(), values[index],
            "-" if over_value is None else "%.4f" % over_value,
            "-" if over_value is None else "%.2f" % (over_value / values[index])))
    text = "\n".join(lines)
    print("layer_rc: %d macros, %d nets" % (len(boxes), len(names)))
    print(text)
    with open(table_path, "w") as out:
        out.write(text + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "fit":
        fit(*sys.argv[2:5])
    elif len(sys.argv) in (5, 6) and sys.argv[1] == "check":
        check(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "scale":
        scale(*sys.argv[2:5])
    elif len(sys.argv) >= 6 and sys.argv[1] == "macros":
        macros(*sys.argv[2:])
    else:
        sys.exit("usage: layer_rc.py fit DEF SPEF OUT.tcl | check DEF SPEF RC.tcl [TABLE.tsv]"
                 " | scale RC.tcl FACTOR OUT.tcl | macros DEF SPEF TABLE.tsv MACRO.lef...")
