#!/usr/bin/env python3
# ===========================================================================
# fit_layer_rc.py  Layer RC fitted to the routed top's extraction
# ===========================================================================
"""Fit per-layer wire resistance and capacitance to an extracted SPEF.

Every routed net of the DEF gives its wire length per layer and its vias,
and every SPEF gives the net's total capacitance and resistance.  The unit
values of each layer are found by weighted least squares and written as
set_layer_rc and set_wire_rc commands, one set per corner.

    fit_layer_rc.py --def 6_final.def --spef slow=slow.spef \\
        --spef fast=fast.spef --via Via1=20 ... --output layer_rc.tcl
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUT_BELOW = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3",
             "Metal4": "Via4", "Metal5": "TopVia1", "TopMetal1": "TopVia2"}

# Nets shorter than this carry mostly pin and via capacitance (um)
MINIMUM_LENGTH = 20.0


# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (use, lengths[layer], vias[cut])} in um and cuts."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    arrays = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias_section:
        for match in re.finditer(r"- (\S+) .*?\+ LAYERS \S+ (\S+) \S+.*?(?:\+ ROWCOL (\d+) (\d+))?\s*;",
                                 vias_section.group(1)):
            rows, columns = match.group(3), match.group(4)
            arrays[match.group(1)] = int(rows or 1) * int(columns or 1)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for block in section.split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = plain(block.split()[1])
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0.0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            if layer not in lengths or "RECT" in tokens or "VIRTUAL" in tokens:
                continue
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    if point is not None:
                        lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / units
                    point = (x, y)
                    index = close + 1
                    continue
                if token[0].isalpha() and not token.startswith("+"):
                    # A via's cut lies above the statement's layer, and an
                    # array of N cuts counts as 1/N of a single cut.
                    cut = CUT_BELOW.get(layer)
                    if cut:
                        vias[cut] += 1.0 / arrays.get(token, 1)
                index += 1
        nets[name] = (use, lengths, vias)
    return nets


def read_global_route(path):
    """Return {net: lengths[layer]} from report_wire_length -global_route -verbose."""
    nets = {}
    header = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "tool":
            header = [field[:-3] for field in fields[5:]]
        elif fields and fields[0] == "grt:" and header:
            lengths = dict.fromkeys(LAYERS, 0.0)
            for layer, value in zip(header, fields[5:]):
                lengths[layer] = float(value)
            nets[plain(fields[1])] = lengths
    if not nets:
        sys.exit(f"fit_layer_rc: no global-route lengths in {path}")
    return nets


# ---------------------------------------------------------------------------
# SPEF totals
# ---------------------------------------------------------------------------
def read_spef(path):
    """Return {net: [capacitance pF, resistance ohm]}."""
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    capacitance_unit = resistance_unit = 1.0
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                capacitance_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                resistance_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                totals[net] = [float(total) * capacitance_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * resistance_unit
    return totals


# ---------------------------------------------------------------------------
# Least squares
# ---------------------------------------------------------------------------
def nonnegative_fit(matrix, target):
    """Least squares, dropping columns whose value comes out negative."""
    active = [column for column in range(matrix.shape[1]) if matrix[:, column].any()]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all() or len(active) == 1:
            break
        active.pop(int(numpy.argmin(solution)))
    values = numpy.zeros(matrix.shape[1])
    values[active] = solution
    return values


def fit_corner(nets, totals, via_ohms, fitted_lengths):
    """Return unit capacitance (pF/um) and resistance (ohm/um) per layer."""
    rows, capacitances, resistances = [], [], []
    for name, (use, _, vias) in nets.items():
        lengths = fitted_lengths.get(name)
        if use not in ("SIGNAL", "CLOCK") or name not in totals or lengths is None:
            continue
        if sum(lengths.values()) < MINIMUM_LENGTH:
            continue
        capacitance, resistance = totals[name]
        rows.append([lengths[layer] for layer in LAYERS])
        capacitances.append(capacitance)
        resistances.append(resistance - sum(via_ohms.get(cut, 0.0) * vias[cut] for cut in CUTS))
    matrix = numpy.array(rows)

    # Rows are weighted by 1/sqrt(length), so that a net's error is
    # taken as growing with its length rather than with its square.
    weight = 1.0 / numpy.sqrt(matrix.sum(axis=1))
    capacitance = nonnegative_fit(matrix * weight[:, None], numpy.array(capacitances) * weight)
    resistance = nonnegative_fit(matrix * weight[:, None], numpy.array(resistances) * weight)
    return capacitance, resistance, len(rows)


def wire_average(nets, fitted_lengths, units, use):
    total = numpy.zeros(len(LAYERS))
    for name, (kind, _, _) in nets.items():
        if kind == use and name in fitted_lengths:
            total += [fitted_lengths[name][layer] for layer in LAYERS]
    return float(total @ units / total.sum())


# ---------------------------------------------------------------------------
# Report and Tcl
# ---------------------------------------------------------------------------
def ratios(nets, fitted_lengths, totals, capacitance, resistance, via_ohms, count):
    longest = sorted((name for name in nets
                      if name in totals and name in fitted_lengths and nets[name][0] == "SIGNAL"),
                     key=lambda name: -sum(nets[name][1].values()))[:count]
    capacitance_ratio, resistance_ratio = [], []
    for name in longest:
        vector = numpy.array([fitted_lengths[name][layer] for layer in LAYERS])
        via_part = sum(via_ohms.get(cut, 0.0) * nets[name][2][cut] for cut in CUTS)
        capacitance_ratio.append(vector @ capacitance / totals[name][0])
        resistance_ratio.append((vector @ resistance + via_part) / totals[name][1])
    return numpy.array(capacitance_ratio), numpy.array(resistance_ratio)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--global-route", metavar="FILE",
                        help="fit to these global-route lengths, not the routed ones")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extraction fitted and written for CORNER")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=FILE",
                        help="extraction fitted and reported only")
    parser.add_argument("--via", action="append", default=[], metavar="CUT=OHMS",
                        help="resistance of one cut, as the extraction sets it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not arguments.spef:
        parser.error("at least one --spef CORNER=FILE is needed")

    via_ohms = {cut: float(ohms) for cut, ohms in (item.split("=") for item in arguments.via)}
    nets = read_def(arguments.def_file)
    if arguments.global_route:
        fitted_lengths = read_global_route(arguments.global_route)
    else:
        fitted_lengths = {name: lengths for name, (_, lengths, _) in nets.items()}
    used_layers = [layer for layer in LAYERS
                   if any(lengths[layer] > 0 for lengths in fitted_lengths.values())]

    fits = {}
    for item in arguments.spef + arguments.compare:
        corner, path = item.split("=", 1)
        totals = read_spef(path)
        matched = sum(1 for name in nets if name in totals)
        if matched < 0.9 * len(nets):
            sys.exit(f"fit_layer_rc: only {matched} of {len(nets)} DEF nets found in {path}")
        capacitance, resistance, used = fit_corner(nets, totals, via_ohms, fitted_lengths)
        capacitance_ratio, resistance_ratio = ratios(nets, fitted_lengths, totals, capacitance,
                                                     resistance, via_ohms, 200)
        fits[corner] = (capacitance, resistance)
        for index, layer in enumerate(LAYERS):
            if layer in used_layers and (capacitance[index] <= 0 or resistance[index] <= 0):
                sys.exit(f"fit_layer_rc: {layer} has no positive fit against {path}")
        print(f"{corner}: {used} nets fitted from {path}")
        for index, layer in enumerate(LAYERS):
            if layer in used_layers:
                print(f"  {layer:10s} c {capacitance[index] * 1e3:7.4f} fF/um"
                      f"  r {resistance[index]:7.4f} ohm/um")
        print(f"  200 longest nets, fitted/extracted: capacitance"
              f" {capacitance_ratio.mean():.3f} +- {capacitance_ratio.std():.3f},"
              f" resistance {resistance_ratio.mean():.3f} +- {resistance_ratio.std():.3f}")

    source = "global-route lengths of " + arguments.global_route if arguments.global_route \
        else "routed lengths of " + arguments.def_file
    lines = [
        "# " + "=" * 75,
        "# layer_rc.tcl  Layer RC of the routed top, per corner",
        "# " + "=" * 75,
        "",
        "# Generated by flow/cottontail/fit_layer_rc.py. Edit the generator and",
        "# run it again rather than editing this file. The unit values are fitted",
        "# to the " + ("global-route" if arguments.global_route else "routed") +
        " lengths, and the extractions were:",
    ] + [f"#   {item}" for item in arguments.spef] + [f"# Lengths: {source}"]
    corners = [item.split("=", 1)[0] for item in arguments.spef]
    lines += [
        "",
        "# A run can define one corner only (the views of the top), so each",
        "# corner's values are set only where that corner exists.",
        "set layer_rc_corners 0",
    ]
    for corner in corners:
        capacitance, resistance = fits[corner]
        lines += ["", f"# {corner.capitalize()} corner (kOhm/um, pF/um)",
                  f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{"]
        for index, layer in enumerate(LAYERS):
            if layer in used_layers:
                lines.append(f"    set_layer_rc -corner {corner} -layer {layer:9s}"
                             f" -resistance {resistance[index] * 1e-3:.5E}"
                             f" -capacitance {capacitance[index]:.5E}")
        for cut in CUTS:
            if cut in via_ohms:
                lines.append(f"    set_layer_rc -corner {corner} -via {cut:7s}"
                             f" -resistance {via_ohms[cut] * 1e-3:.5E}")
        for use, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            lines.append(f"    set_wire_rc -corner {corner} {flag:7s} -resistance"
                         f" {wire_average(nets, fitted_lengths, resistance, use) * 1e-3:.5E}"
                         f" -capacitance {wire_average(nets, fitted_lengths, capacitance, use):.5E}")
        lines += ["    incr layer_rc_corners", "}"]
    lines += [
        "",
        "if {$layer_rc_corners == 0} {",
        f"    error \"layer_rc: none of the corners {' '.join(corners)} is defined\"",
        "}",
    ]
    open(arguments.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
