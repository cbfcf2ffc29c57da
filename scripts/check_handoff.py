#!/usr/bin/env python3
# ===========================================================================
# check_handoff.py  Hand-off Liberty against the routed top's timing
# ===========================================================================

import argparse
import bisect
import re
import sys

# The larger of the two is allowed. The SDC already derates every delay by
# 5%, so a model error below that is inside the margin the block carries.
# The floor covers arcs of a few tenths of a nanosecond, where the
# five-digit values and the load table's linear interpolation give errors
# of a few picoseconds.
TOLERANCE_NS    = 0.020
TOLERANCE_RATIO = 0.05

GROUPS = ("pixel_", "coef_", "s_axi_")
KINDS  = ("setup", "hold", "clock_out_max", "clock_out_min", "clock_tree_min", "clock_tree_max")
BOUNDS = ("clock", "path_delay")


class CheckError(Exception):
    pass


# ===========================================================================
# Liberty reader
# ===========================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise CheckError("Liberty ends inside a group")
        index += 1
        return stream[index - 1]

    def statement(parent):
        name = take()
        mark = take()
        if mark == ":":
            value = []
            while (word := take()) != ";":
                value.append(unquote(word))
            parent.attributes[name] = " ".join(value)
            return
        if mark != "(":
            raise CheckError(f"unexpected '{mark}' after '{name}'")
        args = []
        while (word := take()) != ")":
            if word != ",":
                args.append(unquote(word))
        follow = take()
        if follow == ";":
            parent.attributes[name] = args
            return
        if follow != "{":
            raise CheckError(f"unexpected '{follow}' after {name}(...)")
        group = Group(name, args)
        parent.groups.append(group)
        while index < len(stream) and stream[index] != "}":
            statement(group)
        take()
        if index < len(stream) and stream[index] == ";":
            take()

    root = Group("root", [])
    statement(root)
    if index != len(stream):
        raise CheckError(f"text after the library group: '{stream[index]}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError("the file holds no single library group")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    try:
        return [float(item) for item in value.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"unreadable numbers '{value}'")


# ===========================================================================
# Arcs of the Liberty view
# ===========================================================================

TABLE_VARIABLES = {"total_output_net_capacitance", "related_pin_transition",
                   "constrained_pin_transition", "input_net_transition"}
KNOWN_TYPES     = {"setup_rising", "hold_rising", "rising_edge", "combinational",
                   "min_clock_tree_path", "max_clock_tree_path"}


def table_value(table, templates, load):
    """Value at the output load on a load axis, else the table's worst."""
    values = numbers(table.attributes.get("values", ""))
    if not values:
        raise CheckError(f"{table.kind} has no values")
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        if len(values) != 1:
            raise CheckError(f"scalar {table.kind} holds {len(values)} values")
        return values[0], "scalar"
    if name not in templates:
        raise CheckError(f"{table.kind} uses unknown template {name}")
    template = templates[name]
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
    variables = [variable for variable in variables if variable]
    for variable in variables:
        if variable not in TABLE_VARIABLES:
            raise CheckError(f"template {name} has unknown variable {variable}")
    if variables == ["total_output_net_capacitance"] and load is not None:
        axis = numbers(table.attributes.get("index_1", template.attributes.get("index_1", "")))
        if len(axis) != len(values) or len(axis) < 2:
            raise CheckError(f"{table.kind} axis and values differ in length")
        if not axis[0] <= load <= axis[-1]:
            raise CheckError(f"load {load} pF lies outside the table ({axis[0]} to {axis[-1]})")
        upper = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
        lower = upper - 1
        weight = (load - axis[lower]) / (axis[upper] - axis[lower])
        return values[lower] + weight * (values[upper] - values[lower]), "load"
    return max(values), "worst"


def liberty_arcs(path, loads):
    """{(kind, port, clock): (rise, fall)}, the data ports and the library name."""
    with open(path) as stream:
        library = parse_liberty(stream.read())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise CheckError(f"bus {group.args} carries timing at bus level")
            pins.extend(group.children("pin"))
        else:
            raise CheckError(f"unexpected group {group.kind} in the cell")

    arcs = {}
    ports = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"pin {name} has direction {direction}")
        ports[name] = "clock" if pin.attributes.get("clock") == "true" else direction
        capacitance = float(pin.attributes.get("capacitance", "nan"))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in KNOWN_TYPES:
                raise CheckError(f"pin {name}: unknown timing_type {timing_type}")
            related = timing.attributes.get("related_pin")
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                # A clock pin's insertion delay: the earliest and the latest
                # arrival at the block's own flip-flops.
                if ports[name] != "clock":
                    raise CheckError(f"pin {name}: {timing_type} on a pin that is not a clock")
                kind = "clock_tree_min" if timing_type == "min_clock_tree_path" else "clock_tree_max"
                tables = {group.kind: group for group in timing.groups}
                if "cell_rise" not in tables or "cell_fall" not in tables:
                    raise CheckError(f"pin {name}: {timing_type} without cell_rise and cell_fall")
                key = (kind, name, name)
                if key in arcs:
                    raise CheckError(f"pin {name}: two {timing_type} arcs")
                arcs[key] = tuple(table_value(tables[table], templates, None)[0]
                                  for table in ("cell_rise", "cell_fall"))
                continue
            if timing_type in ("setup_rising", "hold_rising"):
                kinds = ["setup" if timing_type == "setup_rising" else "hold"]
                names = ("rise_constraint", "fall_constraint")
                load = None
            elif timing_type == "rising_edge":
                # The model holds one clock-to-output, the latest, so the
                # same table stands for both the latest and the earliest.
                kinds = ["clock_out_max", "clock_out_min"]
                names = ("cell_rise", "cell_fall")
                if name not in loads:
                    raise CheckError(f"output {name} has no load in the SDC")
                load = capacitance + loads[name]
            else:
                continue
            if not related:
                raise CheckError(f"pin {name}: {timing_type} without related_pin")
            tables = {group.kind: group for group in timing.groups}
            values = []
            for table_name in names:
                if table_name in tables:
                    values.append(table_value(tables[table_name], templates, load)[0])
                else:
                    values.append(None)
            for kind in kinds:
                key = (kind, name, related)
                if key in arcs:
                    raise CheckError(f"pin {name}: two {timing_type} arcs from {related}")
                arcs[key] = tuple(values)
    return arcs, ports, library.args[0] if library.args else ""


# ===========================================================================
# Reference table
# ===========================================================================

def reference_table(path):
    corner = None
    loads = {}
    timing = {}
    bounded = set()
    supplies = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "supply" and len(fields) == 2:
                supplies.add(fields[1])
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif fields[0] in KINDS and len(fields) == 6 and fields[5] in BOUNDS:
                values = tuple(None if field == "-" else float(field) for field in fields[3:5])
                timing[(fields[0], fields[1], fields[2])] = values
                if fields[5] == "path_delay":
                    bounded.add((fields[0], fields[1], fields[2]))
            else:
                raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
    if corner is None or not timing:
        raise CheckError(f"{path} holds no corner or no port timing")
    return corner, loads, timing, bounded, supplies


# ===========================================================================
# Comparison
# ===========================================================================

def group_of(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix + "*"
    return "other"


def compare(corner, liberty_path, table_path, asynchronous=()):
    reference_corner, loads, reference, bounded, supplies = reference_table(table_path)
    if reference_corner != corner:
        raise CheckError(f"{table_path} is of corner {reference_corner}, not {corner}")
    arcs, ports, library = liberty_arcs(liberty_path, loads)
    if not library.endswith("_" + corner):
        raise CheckError(f"{liberty_path} holds library {library}, not the {corner} corner")

    failures = []
    rows = []
    reference_ports = {key[1] for key in reference}
    for port in sorted(reference_ports - set(ports)):
        failures.append(f"port {port} is missing from the Liberty view")
    # Supply ports are written as plain pins without arcs.
    timed_ports = {key[1] for key in arcs}
    for port in sorted(set(ports) - reference_ports):
        if ports[port] == "clock" or (port in supplies and port not in timed_ports):
            continue
        failures.append(f"port {port} of the Liberty view is not timed on the top")

    # An asynchronous input is resampled inside the block, and the top
    # bounds its paths by set_max_delay without clock latency, which a
    # setup arc can't state. The view must carry no setup arc for it, and
    # every setup path from it on the top must end at such a bound; the
    # bound itself stands in the integration notes.
    bounds = []
    for key in sorted(set(reference) | set(arcs)):
        kind, port, clock = key
        if port not in asynchronous or kind != "setup":
            continue
        if key in arcs:
            failures.append(f"setup {port} from {clock}: Liberty arc on an asynchronous input")
        measured = reference.get(key, (None, None))
        if any(value is not None for value in measured):
            if key not in bounded:
                failures.append(f"setup {port} from {clock}: the top times it against the clock, not a bound")
            else:
                bounds.append((port, clock, max(value for value in measured if value is not None)))
    for port in asynchronous:
        if port not in reference_ports:
            failures.append(f"asynchronous input {port} is not an input of the top")
        elif not any(bound[0] == port for bound in bounds):
            failures.append(f"asynchronous input {port} has no bounded path on the top")

    for key in sorted(set(reference) | set(arcs)):
        kind, port, clock = key
        if port in asynchronous and kind == "setup":
            continue
        if port not in reference_ports:
            if key[0] != "clock_out_min":
                failures.append(f"{kind} {port} from {clock}: Liberty arc of a port that the top lacks")
            continue
        measured = reference.get(key, (None, None))
        modelled = arcs.get(key, (None, None))
        for edge, got, want in zip(("rise", "fall"), modelled, measured):
            where = f"{kind} {port} {edge} from {clock}"
            if got is None and want is None:
                continue
            if got is None:
                failures.append(f"{where}: path of {want:.3f} ns without a Liberty arc")
                continue
            if want is None:
                failures.append(f"{where}: Liberty arc of {got:.3f} ns without a path")
                continue
            difference = got - want
            limit = max(TOLERANCE_NS, TOLERANCE_RATIO * abs(want))
            rows.append((kind, port, clock, edge, got, want, difference, limit))
            if abs(difference) > limit:
                cause = ", top path ends at a set_max_delay bound" if key in bounded else ""
                failures.append(f"{where}: Liberty {got:.3f} ns, top {want:.3f} ns, "
                                f"difference {difference * 1000:+.0f} ps over {limit * 1000:.0f} ps{cause}")
    if not rows:
        failures.append("no arc was compared")
    untimed = sorted(reference_ports - {row[1] for row in rows})
    return rows, failures, untimed, bounds


def summary(corner, rows, failures, untimed, bounds):
    checked = {row[1] for row in rows}
    print(f"Corner {corner}: {len(checked)} ports, {len(rows)} arc edges compared")
    if untimed:
        print(f"  without a path or an arc in either view: {' '.join(untimed)}")
    for port, clock, value in bounds:
        print(f"  asynchronous {port} to {clock}: no setup arc, bounded on the top "
              f"(setup-equivalent {value:.3f} ns)")
    print(f"  {'group':<9} {'kind':<14} {'edges':>5} {'worst ps':>9}  where")
    for group in [prefix + "*" for prefix in GROUPS] + ["other"]:
        for kind in KINDS:
            members = [row for row in rows if row[0] == kind and group_of(row[1]) == group]
            if not members:
                continue
            worst = max(members, key=lambda row: abs(row[6]))
            print(f"  {group:<9} {kind:<14} {len(members):>5} {worst[6] * 1000:>+9.1f}  "
                  f"{worst[1]} {worst[3]} from {worst[2]}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[6]) / row[7])
        print(f"  worst against its limit: {worst[0]} {worst[1]} {worst[3]}, "
              f"{worst[6] * 1000:+.1f} ps of {worst[7] * 1000:.0f} ps")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"Corner {corner}: {'FAIL' if failures else 'PASS'}")


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off Liberty views with the routed top's port timing")
    parser.add_argument("pairs", nargs="+", metavar="CORNER=LIBERTY,TABLE")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--asynchronous", default="",
                        help="inputs that the block resamples, with no setup arc in the view")
    options = parser.parse_args()
    asynchronous = tuple(options.asynchronous.split())

    wanted = options.corners.split()
    given = {}
    failed = False
    for pair in options.pairs:
        corner, _, files = pair.partition("=")
        liberty_path, _, table_path = files.partition(",")
        if not (corner and liberty_path and table_path):
            print(f"FAIL unreadable argument '{pair}'")
            return 1
        given[corner] = (liberty_path, table_path)
    for corner in wanted:
        if corner not in given:
            print(f"Corner {corner}: FAIL no Liberty view and reference given")
            failed = True
            continue
        try:
            rows, failures, untimed, bounds = compare(corner, *given[corner], asynchronous)
        except (CheckError, OSError, ValueError) as error:
            print(f"Corner {corner}: FAIL {error}")
            failed = True
            continue
        summary(corner, rows, failures, untimed, bounds)
        failed = failed or bool(failures)
    print("check_handoff: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
