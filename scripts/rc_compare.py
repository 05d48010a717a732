#!/usr/bin/env python3
import os
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
CUT_OF_VIA = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}

# the sign-off extraction's own cut resistances, in ohm, at every corner
SIGNOFF_CUTS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

# unit runs: layer k priced at 1 fF/um and cut k at 1 ohm, so that an estimate's SPEF gives lengths and counts
UNIT_C = 1e-3
UNIT_R = 1e-3


def plain(name):
    return name.replace("\\", "")


# routed DEF

def read_def(path):
    """Net name -> (um per layer, cuts per cut layer, clock or non-default rule)."""
    generated = {}
    scale = 1000.0
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in handle:
                    if line.startswith("END VIAS"):
                        break
                    words = line.split()
                    if words and words[0] == "-":
                        cut = words[words.index("LAYERS") + 2] if "LAYERS" in words else None
                        count = 1
                        if "ROWCOL" in words:
                            at = words.index("ROWCOL")
                            count = int(words[at + 1]) * int(words[at + 2])
                        generated[words[1]] = (cut, count)
            elif line.startswith("NETS "):
                break
        for line in handle:
            if line.startswith("END NETS"):
                break
            text.append(line)

    nets = {}
    for statement in "".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        length = [0.0] * len(LAYERS)
        cuts = [0] * len(CUTS)
        special = False
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = LAYERS.index(words[index + 1]) if words[index + 1] in LAYERS else None
                last = None
                index += 2
                continue
            if word == "USE" and words[index + 1] == "CLOCK" or word == "NONDEFAULTRULE":
                special = True
            if word == "RECT":
                index += 6
                continue
            if word == "VIRTUAL":
                index += 4
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
                index = close + 1
                continue
            if layer is not None and last is not None:
                if word[:4] in CUT_OF_VIA:
                    cuts[CUTS.index(CUT_OF_VIA[word[:4]])] += 1
                elif word in generated and generated[word][0] in CUTS:
                    cuts[CUTS.index(generated[word][0])] += generated[word][1]
            index += 1
        nets[plain(words[1])] = (length, cuts, special)
    return nets


# SPEF

def read_spef(path):
    """Net name -> [total resistance in ohm, total capacitance in fF, coupling in fF]."""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = plain(names.get(key, key))
                nets[net] = [0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words and words[0].startswith("*"):
                    section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[net][1] += float(words[2]) * c_scale
                elif len(words) == 4:
                    nets[net][1] += float(words[3]) * c_scale
                    nets[net][2] += float(words[3]) * c_scale
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][0] += float(words[3]) * r_scale
    return nets


def read_estimate(folder):
    """Net name -> (estimated um per layer, cuts per cut layer, Steiner um) from the unit runs."""
    runs = [read_spef(os.path.join(folder, f"unit_{index}.spef")) for index in range(len(LAYERS))]
    steiner = read_spef(os.path.join(folder, "steiner.spef"))
    nets = {}
    for name in runs[0]:
        if all(name in run for run in runs) and name in steiner:
            length = [runs[index][name][1] * 1e-3 / UNIT_C for index in range(len(LAYERS))]
            cuts = [runs[index][name][0] * 1e-3 / UNIT_R for index in range(len(CUTS))]
            nets[name] = (length, cuts, steiner[name][1] * 1e-3 / UNIT_C)
    return nets


# least squares

def solve(columns, target, fitted):
    """Ordinary least squares on the fitted columns, so that the long nets that set the slews weigh most."""
    values = np.linalg.lstsq(columns[:, fitted], target, rcond=None)[0]
    return dict(zip(fitted, values))


def spread(prediction, target, routed):
    """Sum of prediction over sum of target for short, middle and long nets."""
    ratios = []
    for low, high in ((5, 50), (50, 200), (200, 1e9)):
        chosen = (routed >= low) & (routed < high)
        ratios.append(prediction[chosen].sum() / target[chosen].sum() if chosen.any() else float("nan"))
    return ratios


def fit(lengths, cuts, resistance, capacitance, routed, fixed_cuts=None):
    """Layer R and C, and cut R unless fixed_cuts gives it; layers under 1 % of the length are not fitted."""
    fitted = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 0.01 * lengths.sum()]
    if fixed_cuts is None:
        fitted_cuts = [index for index in range(len(CUTS)) if cuts[:, index].sum() > 0.001 * cuts.sum()]
        columns = np.hstack([lengths, cuts])
        r_fit = solve(columns, resistance, fitted + [len(LAYERS) + index for index in fitted_cuts])
        cut_r = {CUTS[index]: r_fit[len(LAYERS) + index] for index in fitted_cuts}
        r_model = sum(columns[:, index] * value for index, value in r_fit.items())
    else:
        cut_r = dict(fixed_cuts)
        in_cuts = cuts @ np.array([fixed_cuts[cut] for cut in CUTS])
        r_fit = solve(lengths, resistance - in_cuts, fitted)
        r_model = in_cuts + sum(lengths[:, index] * value for index, value in r_fit.items())
    c_fit = solve(lengths, capacitance, fitted)
    c_model = sum(lengths[:, index] * value for index, value in c_fit.items())
    layer_r = {LAYERS[index]: r_fit[index] for index in fitted}
    layer_c = {LAYERS[index]: c_fit[index] for index in fitted}
    return layer_r, cut_r, layer_c, spread(r_model, resistance, routed), spread(c_model, capacitance, routed)


def signal_nets(wires, *tables):
    names = []
    for name, (length, cuts, special) in wires.items():
        if special or sum(length) < 5.0:
            continue
        if all(name in table for table in tables):
            names.append(name)
    return names


def report(title, count, lengths, cuts, layer_r, cut_r, layer_c, r_spread, c_spread):
    print(f"\n## {title}")
    print(f"nets\t{count}")
    print("spread_r\t" + "\t".join(f"{value:.3f}" for value in r_spread))
    print("spread_c\t" + "\t".join(f"{value:.3f}" for value in c_spread))
    for index, layer in enumerate(LAYERS):
        if layer in layer_r:
            print(f"layer\t{layer}\t{lengths[:, index].sum():.0f}\t{layer_r[layer]:.4f}\t{layer_c[layer]:.4f}")
        else:
            print(f"layer\t{layer}\t{lengths[:, index].sum():.0f}\t-\t-")
    for index, cut in enumerate(CUTS):
        value = f"{cut_r[cut]:.3f}" if cut in cut_r else "-"
        print(f"cut\t{cut}\t{cuts[:, index].sum():.0f}\t{value}")


def layers_command(def_path, spef_paths):
    wires = read_def(def_path)
    for spef_path in spef_paths:
        parasitics = read_spef(spef_path)
        names = signal_nets(wires, parasitics)
        lengths = np.array([wires[name][0] for name in names])
        cuts = np.array([wires[name][1] for name in names], dtype=float)
        resistance = np.array([parasitics[name][0] for name in names])
        capacitance = np.array([parasitics[name][1] for name in names])
        results = fit(lengths, cuts, resistance, capacitance, lengths.sum(axis=1))
        report(f"routed {def_path} against {spef_path}", len(names), lengths, cuts, *results)


def estimate_command(folder, def_path, spef_paths):
    wires = read_def(def_path)
    estimate = read_estimate(folder)
    for spef_path in spef_paths:
        parasitics = read_spef(spef_path)
        names = signal_nets(wires, parasitics, estimate)
        lengths = np.array([estimate[name][0] for name in names])
        cuts = np.array([estimate[name][1] for name in names])
        steiner = np.array([estimate[name][2] for name in names])
        routed = np.array([sum(wires[name][0]) for name in names])
        resistance = np.array([parasitics[name][0] for name in names])
        capacitance = np.array([parasitics[name][1] for name in names])
        results = fit(lengths, cuts, resistance, capacitance, routed, SIGNOFF_CUTS)
        report(f"estimated {folder} against {spef_path}", len(names), lengths, cuts, *results)

        # one value per um of Steiner tree for estimates before routing, vias left out
        r_steiner = float(steiner @ resistance / (steiner @ steiner))
        c_steiner = float(steiner @ capacitance / (steiner @ steiner))
        print(f"steiner\t{steiner.sum():.0f}\t{r_steiner:.4f}\t{c_steiner:.4f}")
        print(f"routed\t{routed.sum():.0f}\testimated\t{lengths.sum():.0f}")

        # the platform's values over the same global routes
        platform = platform_values()
        model = lengths @ np.array([float(platform[layer][1]) for layer in LAYERS])
        print("platform_c\t" + "\t".join(f"{value:.3f}" for value in spread(model, capacitance, routed)))


def units_command(folder):
    os.makedirs(folder, exist_ok=True)
    for index, layer in enumerate(LAYERS):
        lines = []
        for other in LAYERS:
            value = UNIT_C if other == layer else 0
            lines.append(f"set_layer_rc -layer {other} -resistance 0 -capacitance {value}")
        for position, cut in enumerate(CUTS):
            value = UNIT_R if position == index else 0
            lines.append(f"set_layer_rc -via {cut} -resistance {value}")
        lines.append("set_wire_rc -resistance 0 -capacitance 0")
        with open(os.path.join(folder, f"unit_{index}.tcl"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "steiner.tcl"), "w") as handle:
        handle.write(f"set_wire_rc -resistance {UNIT_R} -capacitance {UNIT_C}\n")


# reST tables

RUNS = [("signoff", "sign-off SPEF"), ("max_rc", "max-RC SPEF"), ("flow", "flow estimate, platform values"),
        ("proposed", "flow estimate, proposed values"), ("flow_placement", "placement estimate, platform values"),
        ("proposed_placement", "placement estimate, proposed values")]


def read_report(path):
    report = {"net": [], "path": [], "latency": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("net", "path"):
                report[fields[0]].append(fields[1:])
            elif fields[0] == "latency":
                report["latency"][fields[1]] = fields[2:]
            else:
                report[fields[0]] = fields[1] if len(fields) > 1 else ""
    return report


def read_column(path):
    with open(path) as handle:
        return {fields[0]: float(fields[1]) for fields in (line.rstrip("\n").split("\t") for line in handle)}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(name):
    return "``" + name + "``"


def tables_command(folder, def_path):
    runs = [(key, title) for key, title in RUNS if os.path.exists(os.path.join(folder, key + ".tsv"))]
    if not runs or runs[0][0] != "signoff":
        sys.exit(f"rc_compare.py: no signoff.tsv in {folder}")
    reports = {key: read_report(os.path.join(folder, key + ".tsv")) for key, _ in runs}
    reference = reports["signoff"]
    slews = read_column(os.path.join(folder, "signoff.slews"))
    ends = read_column(os.path.join(folder, "signoff.ends"))
    wires = read_def(def_path)

    # summary against the sign-off SPEF
    rows = []
    for key, title in runs:
        report = reports[key]
        own_slews = read_column(os.path.join(folder, key + ".slews"))
        own_ends = read_column(os.path.join(folder, key + ".ends"))
        names = [name for name, value in slews.items() if value > 0.15 and name in own_slews]
        ratio = np.array([own_slews[name] / slews[name] for name in names])
        error = np.array([own_slews[name] - slews[name] for name in names])
        points = [name for name, value in ends.items() if value < 1.0 and name in own_ends]
        offset = np.array([own_ends[name] - ends[name] for name in points])
        clock = report["latency"].get("net_clk", ["-", "-", "-"])[1]
        rows.append([title, report["worst_setup"], report["nets_over_0.5"],
                     f"{np.median(ratio):.3f}", f"{np.percentile(ratio, 10):.3f}", f"{np.percentile(ratio, 90):.3f}",
                     f"{np.mean(abs(error)):.3f}", f"{offset.mean():+.3f}", f"{np.mean(abs(offset)):.3f}", clock])
    print(table(["Parasitics", "WNS (ns)", "Nets over 0.5 ns", "Slew ratio, median", "p10", "p90",
                 "Slew error (ns)", "Slack offset (ns)", "Slack error (ns)", "net_clk mean latency (ns)"], rows))

    # nets, ranked by the sign-off slew
    columns = [key for key in ("flow", "proposed", "signoff", "max_rc") if key in reports]
    names = {"flow": "flow", "proposed": "proposed", "signoff": "sign-off", "max_rc": "max-RC"}
    by_name = {key: {row[0]: row for row in reports[key]["net"]} for key in columns}
    rows = []
    for row in reference["net"]:
        name = row[0]
        length, _, _ = wires.get(name, ([0.0] * len(LAYERS), None, None))
        used = ", ".join(f"{layer} {value:.0f}" for layer, value in zip(LAYERS, length) if value >= 1.0)
        cells = [by_name[key].get(name, [name, "-"])[1] for key in columns]
        rows.append([literal(name), row[2], f"{sum(length):.0f}", used or "-"] + cells)
    print(table(["Net", "Driver", "Routed (um)", "Layers (um)"] + [f"Slew, {names[key]} (ns)" for key in columns], rows))

    # paths, in the sign-off's order
    by_pair = {key: {(row[0], row[1]): row[2] for row in reports[key]["path"]} for key in columns}
    rows = []
    for start, end, _ in reference["path"]:
        rows.append([literal(start), literal(end)] + [by_pair[key].get((start, end), "-") for key in columns])
    print(table(["Start", "End"] + [f"Slack, {names[key]} (ns)" for key in columns], rows))


def platform_values():
    """Layer R in ohm/um, C in fF/um and cut R in ohm of the platform's setRC.tcl."""
    values = {}
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "setRC.tcl")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer", options.get("-via"))
            resistance = float(options.get("-resistance", "nan")) * 1e3
            capacitance = float(options.get("-capacitance", "nan")) * 1e3
            values[name] = (f"{resistance:.4g}", f"{capacitance:.3f}" if "-layer" in options else "")
    return values


def label(title):
    kind, spef = title.split(" against ")
    stem = os.path.basename(spef)
    prefix = "global route, " if kind.startswith("estimated") else ""
    if "/flat/" in spef:
        return prefix + "max-RC " + stem.rsplit("_", 1)[-1].replace(".spef", "")
    return prefix + "sign-off " + stem[:2]


def layer_table(paths):
    rows = {}
    titles = ["platform"]
    rows = {name: {"platform": value} for name, value in platform_values().items()}
    for path in paths:
        with open(path) as handle:
            title = None
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("## "):
                    title = label(line[3:].strip())
                    titles.append(title)
                elif fields[0] == "layer" and title:
                    rows.setdefault(fields[1], {})[title] = (fields[3], fields[4])
                elif fields[0] == "cut" and title:
                    rows.setdefault(fields[1], {})[title] = (fields[3], "")
    header = ["Layer"]
    for title in titles:
        header += [f"R, {title}", f"C, {title}"]
    body = []
    for name in LAYERS + CUTS:
        cells = [name]
        for title in titles:
            cells += list(rows.get(name, {}).get(title, ("-", "-")))
        body.append([cell if cell != "" else "-" for cell in cells])
    print(table(header, body))


def nets_command(folder, def_path, spef_path, chosen):
    wires = read_def(def_path)
    estimate = read_estimate(folder)
    parasitics = read_spef(spef_path)
    platform = platform_values()
    c_platform = np.array([float(platform[layer][1]) for layer in LAYERS])
    r_platform = np.array([float(platform[layer][0]) for layer in LAYERS])
    r_cuts = np.array([float(platform[cut][0]) for cut in CUTS])
    rows = []
    for name in chosen:
        if name not in wires or name not in estimate or name not in parasitics:
            sys.exit(f"rc_compare.py: no net {name} in all three of the inputs")
        routed = wires[name][0]
        estimated = estimate[name][0]
        describe = lambda lengths: ", ".join(f"{layer} {value:.0f}" for layer, value in zip(LAYERS, lengths) if value >= 1.0)
        c_estimate = float(np.dot(estimated, c_platform))
        c_signoff = parasitics[name][1]
        r_estimate = float(np.dot(estimated, r_platform) + np.dot(estimate[name][1], r_cuts))
        rows.append([literal(name), describe(estimated), describe(routed), f"{c_estimate:.1f}", f"{c_signoff:.1f}",
                     f"{c_signoff / sum(routed):.3f}", f"{r_estimate:.0f}", f"{parasitics[name][0]:.0f}"])
    print(table(["Net", "Global route (um)", "Routed (um)", "C, flow estimate (fF)", "C, sign-off (fF)",
                 "Sign-off C per routed um (fF)", "R, flow estimate (ohm)", "R, sign-off (ohm)"], rows))


USAGE = """Wire RC of the flow's estimate against the sign-off extraction.

  rc_compare.py layers DEF SPEF...            R and C per um of routed wire and per cut
  rc_compare.py estimate UNITS DEF SPEF...    R and C per um of estimated wire (the flow's set_layer_rc)
  rc_compare.py units DIR                     wire files that price one layer and one cut at unit value
  rc_compare.py tables DIR DEF                reST tables from the reports of rc_compare.tcl in DIR
  rc_compare.py layer-table FIT...            reST table of the fits that layers and estimate printed
  rc_compare.py nets UNITS DEF SPEF NET...    global-route and routed layers of nets, and their wire C
"""


def main(argv):
    if len(argv) >= 4 and argv[1] == "layers":
        layers_command(argv[2], argv[3:])
    elif len(argv) >= 5 and argv[1] == "estimate":
        estimate_command(argv[2], argv[3], argv[4:])
    elif len(argv) == 3 and argv[1] == "units":
        units_command(argv[2])
    elif len(argv) == 4 and argv[1] == "tables":
        tables_command(argv[2], argv[3])
    elif len(argv) >= 6 and argv[1] == "nets":
        nets_command(argv[2], argv[3], argv[4], argv[5:])
    elif len(argv) >= 3 and argv[1] == "layer-table":
        layer_table(argv[2:])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv)
