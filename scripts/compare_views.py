#!/usr/bin/env python3
# ============================================================================
# compare_views.py : timing models against port budgets and sign-off
# ============================================================================

import argparse
import bisect
import fnmatch
import hashlib
import json
import re
import sys
import tkinter
from pathlib import Path

DESIGN = "mdu"
MODE = "func"
SLOW = "SS"
FAST = "FF"
TOLERANCE_PS = 5.0


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    tokens = liberty_tokens(text, path)
    at = 0

    def expect(symbol):
        nonlocal at
        if at >= len(tokens) or tokens[at] != symbol:
            found = tokens[at] if at < len(tokens) else "end of file"
            raise Unreadable(f"{path}: expected '{symbol}', found '{found}' (token {at})")
        at += 1

    def statement(parent):
        nonlocal at
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            at += 1
            parent.attributes[name] = unquote(tokens[at])
            at += 1
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            return
        expect("(")
        arguments = []
        while tokens[at] != ")":
            if tokens[at] != ",":
                arguments.append(unquote(tokens[at]))
            at += 1
        at += 1
        if at < len(tokens) and tokens[at] == "{":
            at += 1
            group = Group(name, arguments)
            while tokens[at] != "}":
                statement(group)
            at += 1
            parent.groups.append(group)
        else:
            parent.complex.setdefault(name, []).append(arguments)
            if at < len(tokens) and tokens[at] == ";":
                at += 1

    root = Group("root", [])
    try:
        while at < len(tokens):
            statement(root)
    except IndexError:
        raise Unreadable(f"{path}: file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", "").split(",")]
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no list of numbers")


def table(group, templates, path):
    values = numbers(" ".join(",".join(arguments) for arguments in group.complex.get("values", [])), path)
    if group.arguments[0] == "scalar":
        if len(values) != 1:
            raise Unreadable(f"{path}: scalar table {group.kind} holds {len(values)} values")
        return None, values
    template = templates.get(group.arguments[0])
    if template is None:
        raise Unreadable(f"{path}: table template {group.arguments[0]} is not defined")
    if "variable_2" in template.attributes or template.attributes.get("variable_1") != "total_output_net_capacitance":
        raise Unreadable(f"{path}: {group.kind} is not a table of output load alone")
    index = group.complex.get("index_1") or template.complex.get("index_1")
    index = numbers(",".join(index[0]), path)
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{path}: {group.kind} has {len(index)} indices and {len(values)} values")
    return index, values


def lookup(entry, load):
    index, values = entry
    if index is None:
        return values[0]
    step = min(max(bisect.bisect_right(index, load) - 1, 0), len(index) - 2)
    fraction = (load - index[step]) / (index[step + 1] - index[step])
    return values[step] + fraction * (values[step + 1] - values[step])


def model_pins(path, expected_unit="1ps"):
    library = read_liberty(path)
    unit = library.attributes.get("time_unit")
    if unit != expected_unit:
        raise Unreadable(f"{path}: time_unit is {unit}, expected {expected_unit}")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {DESIGN}")

    pins = {}

    def collect(group):
        for pin in group.children("pin"):
            arcs = []
            for timing in pin.children("timing"):
                tables = {child.kind: table(child, templates, path) for child in timing.groups}
                arcs.append({"related": timing.attributes.get("related_pin"),
                             "type": timing.attributes.get("timing_type", "combinational"),
                             "tables": tables})
            pins[pin.arguments[0]] = {"direction": pin.attributes.get("direction"),
                                      "clock": pin.attributes.get("clock") == "true",
                                      "arcs": arcs}
        for bus in group.children("bus"):
            collect(bus)

    collect(cells[0])
    return library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"), pins


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path):
    ports = {}
    try:
        with path.open() as netlist:
            inside = False
            for line in netlist:
                if line.startswith(f"module {DESIGN} "):
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("endmodule"):
                    break
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
                elif re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()", line):
                    break
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not ports:
        raise Unreadable(f"{path}: no port declarations in module {DESIGN}")
    return ports


def supply_pins(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    names = re.findall(r"^\s*PIN (\S+)\s*\n(?:\s*DIRECTION \w+ ;\s*\n)?\s*USE (?:POWER|GROUND) ;", text, re.M)
    if not names:
        raise Unreadable(f"{path}: no power or ground pin")
    return names


# ----------------------------------------------------------------------------
# SDC port budgets
# ----------------------------------------------------------------------------

class Constraints:
    """Reads an SDC in a Tcl interpreter whose SDC commands only record."""

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.clocks = {}
        self.uncertainty = {}
        self.delays = {}
        self.load = None
        self.driver = None
        self.driven = set()
        self.constant = set()
        self.helpers = []
        self.exceptions = 0

        self.tcl = tkinter.Tcl()
        commands = {
            "source": self.source, "at_mean_arrival": self.at_mean_arrival,
            "get_ports": self.get_ports, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "get_clocks": self.get_clocks, "all_clocks": self.all_clocks, "get_lib_cells": self.ignore,
            "create_clock": self.create_clock, "set_clock_uncertainty": self.set_clock_uncertainty,
            "set_propagated_clock": self.ignore, "set_timing_derate": self.ignore,
            "set_case_analysis": self.set_case_analysis, "set_driving_cell": self.set_driving_cell,
            "set_load": self.set_load, "set_input_delay": self.set_input_delay,
            "set_output_delay": self.set_output_delay, "set_max_delay": self.exception,
            "set_false_path": self.exception, "set_multicycle_path": self.exception,
        }
        for name, handler in commands.items():
            self.tcl.createcommand(name, self.guarded(handler))
        self.tcl.eval("set ::clock_tree_built 1")
        if not path.is_file():
            raise Unreadable(f"{path}: no such file")
        try:
            self.tcl.evalfile(str(path))
        except tkinter.TclError as error:
            lines = re.findall(r"line (\d+)\)", self.tcl.eval("set ::errorInfo"))
            raise Unreadable(f"{path}:{lines[-1] if lines else '?'}: {error}")

    def guarded(self, handler):
        def call(*arguments):
            try:
                return handler(list(arguments))
            except (Unreadable, ValueError, IndexError, KeyError) as error:
                raise tkinter.TclError(str(error))
        return call

    def split(self, value):
        return list(self.tcl.splitlist(value))

    def options(self, arguments, with_value):
        found = {}
        rest = []
        at = 0
        while at < len(arguments):
            word = arguments[at]
            if word in with_value:
                found[word] = arguments[at + 1]
                at += 2
                continue
            if word.startswith("-") and not re.match(r"-?[\d.]+$", word):
                found[word] = True
            else:
                rest.append(word)
            at += 1
        return found, rest

    def ignore(self, arguments):
        return ""

    def exception(self, arguments):
        self.exceptions += 1
        return ""

    def source(self, arguments):
        name = Path(arguments[-1]).name
        if name != "sdc.tcl":
            raise Unreadable(f"sources {arguments[-1]}, which this reader does not follow")
        self.helpers.append(arguments[-1])
        return ""

    def at_mean_arrival(self, arguments):
        return self.tcl.call("list", "-clock", arguments[0], "-reference_pin", "mean_arrival")

    def match(self, patterns, direction=None):
        found = []
        for pattern in self.split(patterns):
            literal = not any(symbol in pattern for symbol in "*?")
            if literal:
                names = [pattern] if pattern in self.ports else []
            else:
                expression = re.compile(fnmatch.translate(pattern.replace("[", "[[]")))
                names = [port for port in self.ports if expression.match(port)]
            names = [port for port in names if direction is None or self.ports[port] == direction]
            if not names and direction is None:
                raise Unreadable(f"get_ports {pattern} matches no port")
            found.extend(names)
        return found

    def get_ports(self, arguments):
        options, rest = self.options(arguments, {"-filter"})
        direction = None
        if "-filter" in options:
            match = re.fullmatch(r"\s*direction\s*==\s*(input|output)\s*", options["-filter"])
            if not match:
                raise Unreadable(f"get_ports filter '{options['-filter']}' is not read")
            direction = match.group(1)
        found = []
        for patterns in rest:
            found.extend(self.match(patterns, direction))
        if not found:
            raise Unreadable(f"get_ports {' '.join(arguments)} matches no port")
        return self.tcl.call("list", *found)

    def all_inputs(self, arguments):
        return self.tcl.call("list", *[port for port, direction in self.ports.items() if direction == "input"])

    def all_outputs(self, arguments):
        return self.tcl.call("list", *[port for port, direction in self.ports.items() if direction == "output"])

    def get_clocks(self, arguments):
        names = []
        for word in arguments:
            for name in self.split(word):
                if name not in self.clocks:
                    raise Unreadable(f"get_clocks {name}: no such clock")
                names.append(name)
        return self.tcl.call("list", *names)

    def all_clocks(self, arguments):
        return self.tcl.call("list", *self.clocks)

    def create_clock(self, arguments):
        options, rest = self.options(arguments, {"-name", "-period", "-waveform"})
        sources = [port for word in rest for port in self.split(word)]
        self.clocks[options["-name"]] = {"period": float(options["-period"]), "sources": sources}
        return ""

    def set_clock_uncertainty(self, arguments):
        options, rest = self.options(arguments, set())
        value = float(rest[0])
        sides = [side for side in ("setup", "hold") if f"-{side}" in options] or ["setup", "hold"]
        for clock in self.split(rest[1]):
            for side in sides:
                self.uncertainty[(clock, side)] = value
        return ""

    def set_case_analysis(self, arguments):
        self.constant.update(self.split(arguments[-1]))
        return ""

    def set_driving_cell(self, arguments):
        options, rest = self.options(arguments, {"-lib_cell", "-pin"})
        self.driver = options.get("-lib_cell")
        self.driven.update(port for word in rest for port in self.split(word))
        return ""

    def set_load(self, arguments):
        options, rest = self.options(arguments, set())
        self.load = float(rest[0])
        return ""

    def port_delay(self, kind, arguments):
        options, rest = self.options(arguments, {"-clock", "-reference_pin"})
        if "-clock" not in options or len(rest) != 2:
            raise Unreadable(f"{kind} {' '.join(arguments)} is not read")
        if any(word in options for word in ("-rise", "-fall", "-clock_fall", "-network_latency_included")):
            raise Unreadable(f"{kind} with edge options is not read")
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        reference = options.get("-reference_pin", "ideal edge")
        for port in self.split(rest[1]):
            if port not in self.ports:
                raise Unreadable(f"{kind} names {port}, which is no port")
            for side in sides:
                entries = self.delays.setdefault((port, side), {})
                if "-add_delay" not in options:
                    entries.clear()
                entries[options["-clock"]] = (kind, float(rest[0]), reference)
        return ""

    def set_input_delay(self, arguments):
        return self.port_delay("set_input_delay", arguments)

    def set_output_delay(self, arguments):
        return self.port_delay("set_output_delay", arguments)


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

def signoff_facts(path):
    slacks = {}
    starts = {}
    boundary = {}
    delays = {}
    try:
        with path.open() as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    side, role, top, slack, pin, start = fields[1:7]
                    slack = float(slack) * 1000.0
                    if top == "1":
                        slacks[(pin, side)] = slack
                    elif start and "/" not in start:
                        key = (start, side)
                        if key not in starts or slack < starts[key][0]:
                            starts[key] = (slack, pin)
                elif fields[0] == "port":
                    boundary[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1",
                                           "clock": fields[5] == "1", "meets": fields[6:]}
                elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    side = "max" if "-max" in fields else "min"
                    port = fields[-1].removeprefix("ports:")
                    clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                    delays.setdefault((port, side), {})[clock] = float(fields[2]) * 1000.0
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: unreadable line '{line.strip()[:80]}'")
    if not boundary or not slacks:
        raise Unreadable(f"{path}: no port or slack records")
    return slacks, starts, boundary, delays


def signoff_report(path):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    if "figures" not in report or "verdict" not in report:
        raise Unreadable(f"{path}: no figures or verdict")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise Unreadable(f"{path}: no figure {name}")
    return report["figures"][name] * 1000.0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def constraint(pin, clock_port, kind):
    values = []
    for arc in pin["arcs"]:
        if arc["related"] == clock_port and arc["type"] == kind:
            values.extend(lookup(entry, 0.0) for name, entry in arc["tables"].items()
                          if name in ("rise_constraint", "fall_constraint"))
    return max(values) if values else None


def clock_to_output(pin, clock_port, load, pick):
    values = []
    for arc in pin["arcs"]:
        if arc["related"] == clock_port and arc["type"] == "rising_edge":
            values.extend(lookup(entry, load) for name, entry in arc["tables"].items()
                          if name in ("cell_rise", "cell_fall"))
    return pick(values) if values else None


def tree_paths(pin):
    found = {}
    for arc in pin["arcs"]:
        if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            found[arc["type"][:3]] = lookup(arc["tables"]["cell_rise"], 0.0)
    return found


def bus_names(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base, bits in buses.items():
        if bits == [None]:
            words.append(base)
            continue
        bits = sorted(bits)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        words.append(base + "[" + ",".join(f"{high}:{low}" if high != low else f"{low}"
                                           for low, high in reversed(runs)) + "]")
    return " ".join(words)


def show(value):
    return f"{value:8.1f}" if value is not None else f"{'-':>8}"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the block's SS and FF timing models with the port budgets of the "
                    "functional SDC and with sign-off's port slacks. Exit 0 when every port meets "
                    "its budget and matches sign-off, 1 when a port does not or a check stays "
                    "undecided, 2 when an input is missing or unreadable.")
    parser.add_argument("views", type=Path, help="views folder (mdu.v, mdu.lef, mdu_SS.lib, mdu_FF.lib, mdu_func.sdc)")
    parser.add_argument("signoff", type=Path, help="sign-off report folder (report.json, timing/)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps, default 5")
    arguments = parser.parse_args()

    files = {
        "netlist": arguments.views / f"{DESIGN}.v",
        "abstract": arguments.views / f"{DESIGN}.lef",
        "model_slow": arguments.views / f"{DESIGN}_{SLOW}.lib",
        "model_fast": arguments.views / f"{DESIGN}_{FAST}.lib",
        "sdc": arguments.views / f"{DESIGN}_{MODE}.sdc",
        "report": arguments.signoff / "report.json",
        "facts_slow": arguments.signoff / "timing" / MODE / SLOW / "sta.tsv",
        "facts_fast": arguments.signoff / "timing" / MODE / FAST / "sta.tsv",
    }

    print("Files read")
    for path in files.values():
        print(f"  {path}")
    print("Files not read")
    print(f"  {arguments.views / (DESIGN + '_shift.sdc')} (the models are built in the {MODE} mode only)")
    print(f"  {arguments.views / (DESIGN + '.pins')}, {DESIGN}_{SLOW}.spef, {DESIGN}_{FAST}.spef (no timing)")
    print()

    try:
        ports = netlist_ports(files["netlist"])
        supplies = supply_pins(files["abstract"])
        slow_voltage, slow_temperature, slow = model_pins(files["model_slow"])
        fast_voltage, fast_temperature, fast = model_pins(files["model_fast"])
        sdc = Constraints(files["sdc"], ports)
        report = signoff_report(files["report"])
        slow_slacks, slow_starts, boundary, signoff_delays = signoff_facts(files["facts_slow"])
        fast_slacks, fast_starts, _, _ = signoff_facts(files["facts_fast"])

        missing = {name: [port for port in ports if port not in pins] for name, pins in
                   (("mdu_SS.lib", slow), ("mdu_FF.lib", fast))}
        extra = {name: [pin for pin in pins if pin not in ports and pin not in supplies] for name, pins in
                 (("mdu_SS.lib", slow), ("mdu_FF.lib", fast))}
        problems = [f"{name} lacks {len(names)} ports of the netlist: {bus_names(names)}"
                    for name, names in missing.items() if names]
        problems += [f"{name} has {len(names)} pins that the netlist lacks: {bus_names(names)}"
                     for name, names in extra.items() if names]
        problems += [f"{file} has {port} as {pins[port]['direction']}, the netlist as {direction}"
                     for file, pins in (("mdu_SS.lib", slow), ("mdu_FF.lib", fast))
                     for port, direction in ports.items()
                     if port in pins and pins[port]["direction"] != direction]
        unknown = [port for port in ports if port not in boundary]
        if unknown:
            problems.append(f"sign-off has no record of {bus_names(unknown)}")
        if problems:
            raise Unreadable("; ".join(problems))

        arrival = {}
        for clock in sdc.clocks:
            for corner in (SLOW, FAST):
                name = f"clock_arrival_{clock}_{MODE}_{corner}_ns"
                arrival[(clock, corner)] = figure(report, name, files["report"])
    except Unreadable as error:
        print(f"ERROR: {error}")
        return 2

    clock_ports = {port: clock for clock, data in sdc.clocks.items() for port in data["sources"]}
    load = sdc.load if sdc.load is not None else 0.0

    # Setting
    print("Setting")
    print(f"  models               {SLOW} {slow_voltage} V {slow_temperature} C, "
          f"{FAST} {fast_voltage} V {fast_temperature} C")
    print(f"  output load          {load:g} fF (set_load), input driver {sdc.driver} (set_driving_cell)")
    print(f"  budget reference     {', '.join(sorted(set(sdc.helpers))) or 'none'} (at_mean_arrival)")
    driven_clocks = sorted(port for port in clock_ports if port in sdc.driven)
    if driven_clocks:
        print(f"  clock ports driven   {' '.join(driven_clocks)} by {sdc.driver} in the SDC, so sign-off's"
              f" mean arrival counts that cell")
    print(f"  sign-off verdict     {report['verdict']}")
    for name, pins in (("mdu_SS.lib", slow), ("mdu_FF.lib", fast)):
        signals = [pin for pin in supplies if pin in pins]
        if signals:
            print(f"  {name:20} lists the supply pins {' '.join(signals)} as signal pins with no pg_pin")
    handed = hashlib.sha256(files["sdc"].read_bytes()).hexdigest()
    read = report.get("inputs", {}).get(f"constraints/{DESIGN}_{MODE}.sdc")
    same_sdc = read == handed
    print(f"  SDC                  {'the one sign-off read' if same_sdc else 'differs from the one sign-off read'}")
    print()

    print("Clocks (ps)")
    print(f"  {'clock':6} {'period':>7} {'unc_s':>6} {'unc_h':>6} {'mean_SS':>8} {'mean_FF':>8} "
          f"{'tree_SS':>15} {'tree_FF':>15}")
    for clock, data in sdc.clocks.items():
        trees = []
        for pins in (slow, fast):
            found = {}
            for port in data["sources"]:
                found = tree_paths(pins[port])
            trees.append(f"{found.get('min', 0):7.1f}-{found.get('max', 0):<7.1f}" if found else f"{'none':>15}")
        line = (f"  {clock:6} {data['period']:7.0f} {sdc.uncertainty.get((clock, 'setup'), 0):6.0f} "
                f"{sdc.uncertainty.get((clock, 'hold'), 0):6.0f} {arrival[(clock, SLOW)]:8.1f} "
                f"{arrival[(clock, FAST)]:8.1f} {trees[0]:>15} {trees[1]:>15}")
        print(line.rstrip())
    print("  mean: sign-off's mean clock arrival at the registers, the SDC's budget reference")
    print("  tree: the model's min and max clock tree path, from the clock port")
    print()

    # Per port
    rows = []
    findings = []
    not_compared = []
    no_arc = []
    failures = []
    for port, direction in ports.items():
        if port in clock_ports:
            continue
        entries_max = sdc.delays.get((port, "max"), {})
        entries_min = sdc.delays.get((port, "min"), {})
        if len(entries_max) != 1 or len(entries_min) != 1:
            failures.append(f"{port}: {len(entries_max)} max and {len(entries_min)} min budgets in the SDC")
            continue
        (clock, (kind, budget_max, reference)), = entries_max.items()
        (clock_min, (_, budget_min, _)), = entries_min.items()
        if clock_min != clock or reference != "mean_arrival":
            failures.append(f"{port}: budget clocks {clock}/{clock_min} from {reference}, not both from one mean arrival")
            continue
        for side, value in (("max", budget_max), ("min", budget_min)):
            signed = signoff_delays.get((port, side), {}).get(clock)
            if signed is None or abs(signed - value) > 0.5:
                failures.append(f"{port}: SDC gives {side} {value:g} ps against {clock}, "
                                f"sign-off applied {signed}")
        clock_port = sdc.clocks[clock]["sources"][0]
        period = sdc.clocks[clock]["period"]
        setup_unc = sdc.uncertainty.get((clock, "setup"), 0.0)
        hold_unc = sdc.uncertainty.get((clock, "hold"), 0.0)
        mean_slow = arrival[(clock, SLOW)]
        mean_fast = arrival[(clock, FAST)]

        if direction == "input":
            slow_figure = constraint(slow[port], clock_port, "setup_rising")
            fast_figure = constraint(fast[port], clock_port, "hold_rising")
            slow_allowed = period - setup_unc - budget_max - mean_slow
            fast_allowed = mean_fast + budget_min - hold_unc
            setup_model = slow_allowed - slow_figure if slow_figure is not None else None
            hold_model = fast_allowed - fast_figure if fast_figure is not None else None
            setup_signed = slow_starts.get((port, "max"), (None,))[0]
            hold_signed = fast_starts.get((port, "min"), (None,))[0]
        else:
            slow_figure = clock_to_output(slow[port], clock_port, load, max)
            fast_figure = clock_to_output(fast[port], clock_port, load, min)
            slow_allowed = period - setup_unc - budget_max + mean_slow
            fast_allowed = mean_fast + budget_min + hold_unc
            setup_model = slow_allowed - slow_figure if slow_figure is not None else None
            hold_model = fast_figure - fast_allowed if fast_figure is not None else None
            setup_signed = slow_slacks.get((port, "max"))
            hold_signed = fast_slacks.get((port, "min"))

        other = sorted({arc["related"] for pins in (slow, fast) for arc in pins[port]["arcs"]
                        if arc["related"] not in (None, clock_port)})
        if other:
            failures.append(f"{port}: model arcs to {', '.join(other)}, budget against {clock}")

        timed = not (boundary[port]["constant"] or port in sdc.constant or not boundary[port]["meets"])
        if slow_figure is None or fast_figure is None:
            if timed:
                failures.append(f"{port}: sign-off times it, but a model has no arc to {clock_port}")
            else:
                no_arc.append(port)
            continue

        row = {"port": port, "direction": direction, "clock": clock, "budget": budget_max,
               "slow": slow_figure, "slow_allowed": slow_allowed,
               "fast": fast_figure, "fast_allowed": fast_allowed,
               "setup_model": setup_model, "setup_signed": setup_signed,
               "hold_model": hold_model, "hold_signed": hold_signed}
        rows.append(row)
        for side, model, signed in (("setup", setup_model, setup_signed), ("hold", hold_model, hold_signed)):
            if model < 0:
                findings.append((port, f"{side} over budget by {-model:.1f} ps"))
            if signed is None:
                not_compared.append((port, side))
                continue
            apart = model - signed
            bound = direction == "input"
            if apart > arguments.tolerance or (not bound and apart < -arguments.tolerance):
                findings.append((port, f"{side} slack {model:+.1f} ps in the model, {signed:+.1f} ps "
                                       f"at sign-off, {apart:+.1f} ps apart"))
            elif bound and apart < -arguments.tolerance:
                # Sign-off keeps only each endpoint's worst path, so an input's figure is a
                # bound from above. A model figure below it can be right or pessimistic.
                not_compared.append((port, side))

    if failures:
        for failure in failures:
            print(f"ERROR: {failure}")
        return 2

    # Table
    print("Ports (ps)")
    print("  input:  SS = setup requirement, FF = hold requirement, from the clock port")
    print("  output: SS = longest, FF = shortest clock-to-output delay at the output load")
    print("  allow = the most the budget leaves, slack = allow - model (input, output setup)"
          " or model - allow (output hold)")
    print("  sign-off: output ports their own slack, input ports the worst endpoint whose"
          " worst path starts there ('-' where none does)")
    heading = (f"  {'port':22} {'dir':3} {'clock':5} {'budget':>6} {'SS':>8} {'allow':>8} {'FF':>8} "
               f"{'allow':>8} {'setup':>8} {'sign-off':>8} {'diff':>8} {'hold':>8} {'sign-off':>8} {'diff':>8}")
    print(heading)
    for row in rows:
        setup_diff = row["setup_model"] - row["setup_signed"] if row["setup_signed"] is not None else None
        hold_diff = row["hold_model"] - row["hold_signed"] if row["hold_signed"] is not None else None
        print(f"  {row['port']:22} {row['direction'][:3]:3} {row['clock']:5} {row['budget']:6.0f} "
              f"{show(row['slow'])} {show(row['slow_allowed'])} {show(row['fast'])} {show(row['fast_allowed'])} "
              f"{show(row['setup_model'])} {show(row['setup_signed'])} {show(setup_diff)} "
              f"{show(row['hold_model'])} {show(row['hold_signed'])} {show(hold_diff)}")
    print()

    # Summary
    print("Summary")
    print(f"  ports compared        {len(rows)} of {len(ports)} "
          f"({len(clock_ports)} clock ports, {len(no_arc)} with no arc)")
    if no_arc:
        print(f"  no arc, untimed at sign-off (constant or unread): {bus_names(no_arc)}")
    for direction in ("input", "output"):
        for side, corner, signed_name in (("setup", SLOW, "setup"), ("hold", FAST, "hold")):
            chosen = [row for row in rows if row["direction"] == direction]
            worst = min(chosen, key=lambda row: row[f"{side}_model"])
            signed = [row for row in chosen if row[f"{side}_signed"] is not None]
            worst_signed = min(signed, key=lambda row: row[f"{side}_signed"]) if signed else None
            signed_text = (f"{worst_signed[f'{side}_signed']:+.1f} ps at {worst_signed['port']}"
                           if worst_signed else "none")
            print(f"  worst {direction:6} {side:5}  model {worst[f'{side}_model']:+.1f} ps at {worst['port']} "
                  f"({corner}), sign-off {signed_text}")
    setup_all = figure(report, f"setup_slack_{MODE}_{SLOW}_ns", files["report"])
    hold_all = figure(report, f"hold_slack_{MODE}_{FAST}_ns", files["report"])
    print(f"  sign-off, every path  setup {setup_all:+.1f} ps ({SLOW}), hold {hold_all:+.1f} ps ({FAST})")
    print()
    print("Model minus sign-off slack by group (ps)")
    print(f"  {'group':24} {'ports':>5} {'median':>8} {'min':>8} {'max':>8}")
    for direction in ("input", "output"):
        for side in ("setup", "hold"):
            for clock in sdc.clocks:
                apart = sorted(row[f"{side}_model"] - row[f"{side}_signed"] for row in rows
                               if row["direction"] == direction and row["clock"] == clock
                               and row[f"{side}_signed"] is not None)
                if apart:
                    print(f"  {direction + ' ' + side + ' ' + clock:24} {len(apart):5} "
                          f"{apart[len(apart) // 2]:8.1f} {apart[0]:8.1f} {apart[-1]:8.1f}")
    print("  an input's sign-off figure bounds its slack from above, so negative input values"
          " are not differences")
    print()
    over = sorted({port for port, text in findings if "over budget" in text})
    apart = sorted({port for port, text in findings if "apart" in text})
    print(f"  over budget           {len(over)} ports")
    print(f"  apart from sign-off   {len(apart)} ports by more than {arguments.tolerance:g} ps")
    unmatched = sorted({port for port, side in not_compared})
    print(f"  undecided             {len(not_compared)} checks on {len(unmatched)} input ports, where"
          f" sign-off has no figure or only a bound above the model's: {bus_names(unmatched) or 'none'}")
    if not same_sdc:
        findings.append((files["sdc"].name, "differs from the SDC that sign-off read"))
    print()

    if findings:
        print("Findings")
        for port, text in findings:
            print(f"  {port:22} {text}")
        print()
    verdict = "DIFFERENT" if findings else "INCOMPLETE" if not_compared else "MATCH"
    print(f"COMPARE {verdict}: {len(over)} ports over budget, {len(apart)} apart from sign-off, "
          f"{len(not_compared)} checks undecided")
    return 0 if verdict == "MATCH" else 1


if __name__ == "__main__":
    sys.exit(main())
