#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

DESIGN = "toyon_tld"
CORNERS = {"ss": "slow", "ff": "fast"}
MODES = ("func", "shift")

# Ports that full timing must reach in each mode, by direction. In shift
# every chain end is timed on scan_clk as well as the functional ports.
# Unused bits of the APB buses have no path and are left out.
TIMED_PORTS = {
    "func": {"input": ("flit_*", "ts_gray*"),
             "output": ("rec_*", "lat_*", "apb_prdata*", "apb_pready", "apb_pslverr")},
    "shift": {"input": ("flit_*", "ts_gray*", "scan_in*"),
              "output": ("rec_*", "lat_*", "apb_prdata*", "apb_pready", "apb_pslverr", "scan_out*")},
}

# Liberty views: name, mode, corner and whether it is the early model. The
# functional models carry no mode in their names.
MODELS = [(f"{'' if mode == 'func' else mode + '_'}{corner}{'_early' if early else ''}", mode, corner, early)
          for mode in MODES for corner in CORNERS for early in (False, True)]

# Input constraints and clock insertion come from the same timing graph as
# the reference and agree to rounding. Output tables are set from full
# timing at two loads outside the block and read between them at the
# reference's load, within 0.4 ps on the CTS database. 5 ps still fails a
# model that is off by a sixth of the 28 ps setup uncertainty.
ARC_TOLERANCE_PS = 5.0
INSERTION_TOLERANCE_PS = 5.0
CHIP_TIMEOUT_S = 600

# Pin plan of flow/pins.tcl: edge, layers and port patterns
PIN_PLAN = (
    ("north", ("M7",), ("core_clk",)),
    ("north", ("M5", "M7"), ("flit_*", "rec_*", "lat_*")),
    ("west", ("M4", "M6"), ("apb_*", "ts_*", "*_rst_n", "scan_*")),
)
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
EDGE_TOLERANCE_UM = 0.001


class ParseError(Exception):
    pass


# RESULTS
results = {"PASS": 0, "FAIL": 0}


def result(verdict, name, text):
    results[verdict] += 1
    print(f"{verdict} {name}: {text}")


def hold(name, ok, text, reason=""):
    if ok:
        result("PASS", name, text)
    else:
        result("FAIL", name, f"{text}; {reason}" if reason else text)


def listing(items, count=4):
    items = sorted(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def bus_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


# VERILOG
# Port declarations of the top module and the names of its instances
def read_verilog(path):
    ports = {}
    instances = set()
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ParseError(f"{path}: no module header")
    module = header.group(1)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ParseError(f"{path}: no endmodule")
    line_number = text.count("\n", 0, body_start) + 1
    for statement in text[body_start:body_end].split(";"):
        line_number += statement.count("\n")
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", " ".join(words))
            if not match:
                raise ParseError(f"{path} line {line_number}: unparsed declaration '{' '.join(words)}'")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
        elif words[0] in ("wire", "assign"):
            continue
        else:
            match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\(", statement)
            if not match:
                raise ParseError(f"{path} line {line_number}: unparsed statement '{statement.strip()[:60]}'")
            name = match.group(2)
            instances.add(name[1:] if name.startswith("\\") else name)
    if not ports:
        raise ParseError(f"{path}: module {module} has no ports")
    return module, ports, instances


# LEF
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SIZE", "PIN", "DIRECTION", "USE", "SHAPE",
                "PORT", "LAYER", "RECT", "OBS", "END"}


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword not in LEF_KEYWORDS:
                raise ParseError(f"{path} line {number}: unparsed line '{line.strip()}'")
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obstructions"].add(layer)
            elif keyword == "RECT":
                if len(words) != 5:
                    raise ParseError(f"{path} line {number}: unparsed rectangle '{line.strip()}'")
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
                section = None
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        lines = liberty.read().replace("\\\n", " ").split("\n")
    root = Group("file", "")
    stack = [root]
    for number, line in enumerate(lines, 1):
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        if not line:
            continue
        opening = re.fullmatch(r"(\w+)\s*\((.*?)\)\s*\{", line)
        closing = re.fullmatch(r"\}\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif closing:
            if len(stack) == 1:
                raise ParseError(f"{path} line {number}: unbalanced brace")
            stack.pop()
        elif complex_attribute:
            stack[-1].complex.setdefault(complex_attribute.group(1), []).append(complex_attribute.group(2))
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        else:
            raise ParseError(f"{path} line {number}: unparsed line '{line[:60]}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def liberty_model(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [""])[0]
    if load_unit.replace(" ", "") != "1,fF":
        raise ParseError(f"{path}: load unit {load_unit}, not 1 fF")
    cells = library.find("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins.append((child, None))
        elif child.kind == "bus":
            pins.extend((pin, child) for pin in child.find("pin"))
    model = {"cell": cell.name, "ports": {}, "capacitance": {}, "arcs": {},
             "supplies": {pin.name: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}}
    for pin, bus in pins:
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        model["ports"][pin.name] = direction
        model["capacitance"][pin.name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            for table in timing.children:
                if "index_2" in table.complex:
                    raise ParseError(f"{path}: {pin.name} {kind} {table.kind} is a two-dimensional table")
                values = numbers(" ".join(table.complex.get("values", [])))
                index = numbers(" ".join(table.complex.get("index_1", [])))
                if not values:
                    raise ParseError(f"{path}: {pin.name} {kind} {table.kind} has no values")
                model["arcs"][(pin.name, kind, table.kind, related)] = (index, values)
    return model


def table_value(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ParseError("a one-dimensional table whose index and values differ in length")
    for position in range(1, len(index)):
        if point <= index[position] or position == len(index) - 1:
            x0, x1 = index[position - 1], index[position]
            y0, y1 = values[position - 1], values[position]
            return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


# SPEF
def read_spef(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*") and not re.match(r"\*\d+\s", line):
                section = None if section in ("names", "ports") else section
                continue
            if section == "names":
                match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
                if not match:
                    raise ParseError(f"{path} line {number}: unparsed name map line '{line[:60]}'")
                names[match.group(1)] = match.group(2)
            elif section == "ports":
                match = re.fullmatch(r"(\S+)\s+([IOB])(\s.*)?", line)
                if not match:
                    raise ParseError(f"{path} line {number}: unparsed port line '{line[:60]}'")
                name = names.get(match.group(1), match.group(1)).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[match.group(2)]
    if not ports:
        raise ParseError(f"{path}: no *PORTS section")
    return design, ports


# GDS
def gds_layer_names(tech_path):
    technology = ElementTree.parse(tech_path)
    mapping = technology.find("reader-options/lefdef/layer-map")
    if mapping is None:
        raise ParseError(f"{tech_path}: no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.text):
        layers[(int(layer), int(datatype))] = name
    return layers


def read_gds(path, tech_path):
    import klayout.db as db

    layers = gds_layer_names(tech_path)
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    labels = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype), "")
        if name == "DIEAREA":
            box = top.bbox_per_layer(index)
            if not box.empty():
                outline = (box.left * layout.dbu, box.bottom * layout.dbu,
                           box.right * layout.dbu, box.top * layout.dbu)
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (name[: -len(".LABEL")], text.x * layout.dbu, text.y * layout.dbu))
    if outline is None:
        raise ParseError(f"{path}: no DIEAREA outline")
    return top.name, labels, outline


# SDC
def read_sdc(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    ports = set()
    clocks_used = set()
    clocks_made = set()
    pins = set()
    for line in text.split("\n"):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if not re.fullmatch(r"(set|create|current|group)_\w+", command):
            raise ParseError(f"{path}: unparsed command '{line[:60]}'")
        for names in re.findall(r"get_ports \{([^}]*)\}", line):
            ports.update(names.split())
        for names in re.findall(r"get_clocks \{([^}]*)\}", line):
            clocks_used.update(names.split())
        for names in re.findall(r"get_pins \{([^}]*)\}", line):
            pins.update(names.split())
        made = re.search(r"create_(?:generated_)?clock -name (\S+)", line)
        if made:
            clocks_made.add(made.group(1))
    return ports, clocks_used, clocks_made, pins


# REFERENCE TIMING
def read_reference(path):
    reference = {"mode": None, "corner": None, "insertion": {}, "arcs": {}, "loads": {}, "ended": False}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "mode" and len(words) == 2:
                reference["mode"] = words[1]
            elif words[0] == "corner" and len(words) == 2:
                reference["corner"] = words[1]
            elif words[0] == "insertion" and len(words) == 4:
                reference["insertion"][(words[1], words[2])] = float(words[3])
            elif words[0] == "load" and len(words) == 3:
                reference["loads"][words[1]] = float(words[2])
            elif words[0] == "arc" and len(words) == 6:
                port, kind, edge, clock, value = words[1:]
                key = (port, kind, edge, clock)
                value = float(value)
                # The worst of both path ends of an edge that one call may give
                previous = reference["arcs"].get(key)
                worse = min if kind == "earliest" else max
                reference["arcs"][key] = value if previous is None else worse(value, previous)
            elif words[0] == "end" and len(words) == 1:
                reference["ended"] = True
            else:
                raise ParseError(f"{path} line {number}: unparsed line '{line.strip()[:60]}'")
    if not reference["ended"]:
        raise ParseError(f"{path}: no end line, the reference run stopped early")
    return reference


# PORT COMPARISON
def compare_ports(name, view, netlist, check_direction=True):
    missing = set(netlist) - set(view)
    extra = set(view) - set(netlist)
    turned = {port for port in set(view) & set(netlist) if check_direction and view[port] != netlist[port]}
    widths = {}
    for port in view:
        widths[bus_name(port)] = widths.get(bus_name(port), 0) + 1
    problems = []
    if missing:
        problems.append(f"missing {listing(missing)}")
    if extra:
        problems.append(f"not in the netlist {listing(extra)}")
    if turned:
        problems.append(f"other direction {listing(f'{port} {view[port]}' for port in turned)}")
    hold(f"ports_{name}", not problems,
         f"{len(view)} port bits in {len(widths)} ports" + (", directions as in the netlist" if check_direction else ""),
         "; ".join(problems))


def planned_side(port):
    for edge, layers, patterns in PIN_PLAN:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return edge, layers
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against each other and against timing")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("references", nargs=4, metavar="reference",
                        help="port timing of the routed layout: func at SS and FF, then shift at SS and FF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the stream")
    arguments = parser.parse_args()

    stem = os.path.join(arguments.views, DESIGN)
    files = {
        "gds": f"{stem}.gds", "lef": f"{stem}.lef", "netlist": f"{stem}.v", "netlist_pg": f"{stem}_pg.v",
        "spef": f"{stem}.spef", "sdc_func": f"{stem}_func.sdc", "sdc_shift": f"{stem}_shift.sdc",
        "tech": arguments.tech,
    }
    for name, _, _, _ in MODELS:
        files[f"liberty_{name}"] = f"{stem}_{name}.lib"
    references = [(mode, corner) for mode in MODES for corner in CORNERS]
    for (mode, corner), path in zip(references, arguments.references):
        files[f"reference_{mode}_{corner}"] = path
    absent = [key for key, path in files.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    hold("files", not absent, f"{len(files) - len(absent)} of {len(files)} views and inputs present",
         f"missing or empty: {listing(files[key] for key in absent)}")

    # READ
    views = {}
    readers = {
        "netlist": read_verilog, "netlist_pg": read_verilog, "lef": read_lef, "spef": read_spef,
        "sdc_func": read_sdc, "sdc_shift": read_sdc,
        "gds": lambda path: read_gds(path, files["tech"]),
    }
    readers.update({f"liberty_{name}": liberty_model for name, _, _, _ in MODELS})
    readers.update({f"reference_{mode}_{corner}": read_reference for mode, corner in references})
    for key, reader in readers.items():
        if key in absent or (key == "gds" and "tech" in absent):
            result("FAIL", f"read_{key}", "not read, the file is missing")
            continue
        try:
            views[key] = reader(files[key])
            result("PASS", f"read_{key}", f"{os.path.basename(files[key])} read")
        except Exception as error:
            result("FAIL", f"read_{key}", f"{type(error).__name__}: {error}")
    if "netlist" not in views:
        result("FAIL", "ports", "no logic netlist to compare against")
        return finish()

    module, netlist, instances = views["netlist"]

    # A check whose views were not read fails instead of passing unseen
    def ready(name, *keys):
        unread = [key for key in keys if key not in views]
        if unread:
            result("FAIL", name, f"not run, {' and '.join(unread)} not read")
        return not unread

    # NAMES
    names = {"netlist": module}
    if "netlist_pg" in views:
        names["netlist_pg"] = views["netlist_pg"][0]
    if "lef" in views:
        names["lef"] = views["lef"]["name"]
    if "spef" in views:
        names["spef"] = views["spef"][0]
    if "gds" in views:
        names["gds"] = views["gds"][0]
    for name, _, _, _ in MODELS:
        if f"liberty_{name}" in views:
            names[f"liberty_{name}"] = views[f"liberty_{name}"]["cell"]
    odd = {key: name for key, name in names.items() if name != DESIGN}
    hold("design_name", not odd, f"{len(names)} views name the block {DESIGN}",
         "; ".join(f"{key} names {name}" for key, name in odd.items()))

    # PORTS
    if ready("ports_netlist_pg", "netlist_pg"):
        powered = dict(views["netlist_pg"][1])
        supplies = {port: powered.pop(port, None) for port in SUPPLIES}
        compare_ports("netlist_pg", powered, netlist)
        hold("supplies_netlist_pg", all(direction == "inout" for direction in supplies.values()),
             "VDD and VSS are inout ports of the powered netlist",
             f"found {supplies}")
    if ready("ports_lef", "lef"):
        lef_pins = views["lef"]["pins"]
        signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare_ports("lef", signals, netlist)
    for name, _, _, _ in MODELS:
        if ready(f"ports_liberty_{name}", f"liberty_{name}"):
            model = views[f"liberty_{name}"]
            compare_ports(f"liberty_{name}", model["ports"], netlist)
            hold(f"supplies_liberty_{name}", model["supplies"] == SUPPLY_TYPES,
                 "VDD and VSS are the model's supply pins", f"found {model['supplies'] or 'none'}")
    if ready("ports_spef", "spef"):
        compare_ports("spef", views["spef"][1], netlist)
    if ready("ports_gds", "gds"):
        labelled = {name: None for name in views["gds"][1] if name not in SUPPLIES}
        compare_ports("gds", labelled, netlist, check_direction=False)

    # SDC
    for mode in MODES:
        if not ready(f"sdc_{mode}", f"sdc_{mode}"):
            continue
        ports, clocks_used, clocks_made, pins = views[f"sdc_{mode}"]
        unknown_ports = {port for port in ports if port not in netlist and port not in SUPPLIES}
        unknown_clocks = clocks_used - clocks_made
        unknown_pins = {pin for pin in pins if pin.rsplit("/", 1)[0] not in instances}
        problems = []
        if unknown_ports:
            problems.append(f"ports not in the netlist {listing(unknown_ports)}")
        if unknown_clocks:
            problems.append(f"clocks never created {listing(unknown_clocks)}")
        if unknown_pins:
            problems.append(f"pins of no netlist instance {listing(unknown_pins)}")
        if not clocks_made:
            problems.append("no clock")
        hold(f"sdc_{mode}", not problems,
             f"{len(ports)} ports, {len(clocks_made)} clocks ({', '.join(sorted(clocks_made))}) "
             f"and {len(pins)} pins named, all in the netlist", "; ".join(problems))

    # LEF GEOMETRY
    if ready("lef_pins", "lef"):
        lef = views["lef"]
        width, height = lef["size"]
        if ready("outline", "gds"):
            x0, y0, x1, y1 = views["gds"][2]
            same = all(abs(a - b) <= EDGE_TOLERANCE_UM for a, b in zip((x0, y0, x1, y1), (0, 0, width, height)))
            hold("outline", same, f"LEF size {width} x {height} um",
                 f"GDS outline ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        misplaced = []
        counts = {}
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, layers = planned_side(name)
            if edge is None:
                misplaced.append(f"{name} has no planned edge")
                continue
            if len(pin["shapes"]) != 1:
                misplaced.append(f"{name} has {len(pin['shapes'])} shapes")
                continue
            layer, (left, bottom, right, top) = pin["shapes"][0]
            inside = 0 <= left < right <= width + EDGE_TOLERANCE_UM and 0 <= bottom < top <= height + EDGE_TOLERANCE_UM
            on_edge = abs(top - height) <= EDGE_TOLERANCE_UM if edge == "north" else abs(left) <= EDGE_TOLERANCE_UM
            if not inside:
                misplaced.append(f"{name} outside the outline")
            elif not on_edge:
                misplaced.append(f"{name} off the {edge} edge at ({left}, {bottom})")
            elif layer not in layers:
                misplaced.append(f"{name} on {layer}, planned {'/'.join(layers)}")
            else:
                counts[edge] = counts.get(edge, 0) + 1
        hold("lef_pins", not misplaced,
             ", ".join(f"{count} pins on the {edge} edge" for edge, count in sorted(counts.items()))
             + ", each inside the outline on its planned layer", listing(misplaced))
        supply_problems = []
        straps = {}
        for supply, use in SUPPLIES.items():
            pin = lef["pins"].get(supply)
            if pin is None:
                supply_problems.append(f"no {supply} pin")
                continue
            if pin["use"] != use:
                supply_problems.append(f"{supply} is USE {pin['use']}")
            layers = {layer for layer, _ in pin["shapes"]}
            straps[supply] = sum(1 for layer, _ in pin["shapes"] if layer == SUPPLY_LAYER)
            if not straps[supply]:
                supply_problems.append(f"{supply} has no shape on {SUPPLY_LAYER} (only {', '.join(sorted(layers)) or 'none'})")
        hold("lef_supplies", not supply_problems,
             f"VDD and VSS pins on {SUPPLY_LAYER} ({straps.get('VDD', 0)} and {straps.get('VSS', 0)} shapes)",
             "; ".join(supply_problems))
        blocked = {f"M{index}" for index in range(1, 10)} - lef["obstructions"]
        hold("lef_obstructions", not blocked, "every metal layer M1 to M9 has an obstruction",
             f"no obstruction on {listing(blocked)}")

    # GDS LABELS
    if ready("gds_labels", "lef", "gds"):
        labels = views["gds"][1]
        wrong = []
        for name, pin in views["lef"]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                layers = {layer for layer, _ in pin["shapes"]}
                if not any(layer in layers for layer, _, _ in labels.get(name, [])):
                    wrong.append(f"{name} has no label on {'/'.join(sorted(layers))}")
                continue
            found = labels.get(name, [])
            if len(found) != 1 or len(pin["shapes"]) != 1:
                wrong.append(f"{name} has {len(found)} labels and {len(pin['shapes'])} LEF shapes")
                continue
            label_layer, x, y = found[0]
            layer, (left, bottom, right, top) = pin["shapes"][0]
            if label_layer != layer:
                wrong.append(f"{name} labelled on {label_layer}, LEF pin on {layer}")
            elif not (left - EDGE_TOLERANCE_UM <= x <= right + EDGE_TOLERANCE_UM
                      and bottom - EDGE_TOLERANCE_UM <= y <= top + EDGE_TOLERANCE_UM):
                wrong.append(f"{name} labelled at ({x:.3f}, {y:.3f}), outside its LEF pin")
        hold("gds_labels", not wrong,
             f"{sum(len(found) for found in labels.values())} labels, each on its LEF pin's layer and inside its shape",
             listing(wrong))

    # TIMED PORTS
    # Without this a mode that STA leaves partly untimed (a clock stopped by
    # case analysis) passes, because the arcs are matched to the reference.
    for mode in MODES:
        for corner in CORNERS:
            label = f"{'' if mode == 'func' else mode + '_'}{corner}"
            if not ready(f"timed_{label}", f"reference_{mode}_{corner}"):
                continue
            kinds = {}
            for (port, kind, _, _) in views[f"reference_{mode}_{corner}"]["arcs"]:
                kinds.setdefault(port, set()).add(kind)
            needed = {"input": {"setup", "hold"}, "output": {"latest", "earliest"}}
            untimed = []
            count = 0
            for port, direction in netlist.items():
                patterns = TIMED_PORTS[mode].get(direction, ())
                if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                    continue
                count += 1
                if not needed[direction] <= kinds.get(port, set()):
                    untimed.append(f"{port} without {' and '.join(sorted(needed[direction] - kinds.get(port, set())))}")
            hold(f"timed_{label}", not untimed and count > 0,
                 f"{count} data and scan port bits timed in {mode} at {CORNERS[corner]}, both min and max",
                 f"{len(untimed)} not: {listing(untimed)}")

    # TIMING ARCS
    for name, mode, corner, early in MODELS:
        if ready(f"arcs_{name}", f"liberty_{name}", f"reference_{mode}_{corner}"):
            try:
                compare_arcs(name, mode, CORNERS[corner], early, views[f"liberty_{name}"],
                             views[f"reference_{mode}_{corner}"])
            except ParseError as error:
                result("FAIL", f"arcs_{name}", str(error))

    # CHIP TIMING
    # OpenSTA reads each mode's late and early model as a chip would, with
    # -max and -min, around one instance of the block. Its input setup and
    # hold and its earliest and latest output arrivals must agree with full
    # timing.
    for mode in MODES:
        for corner in CORNERS:
            label = f"{'' if mode == 'func' else mode + '_'}{corner}"
            if ready(f"chip_{label}", "netlist", f"liberty_{label}", f"liberty_{label}_early",
                     f"reference_{mode}_{corner}"):
                chip_timing(f"chip_{label}", files["netlist"], files[f"liberty_{label}"],
                            files[f"liberty_{label}_early"], files[f"reference_{mode}_{corner}"],
                            views[f"reference_{mode}_{corner}"])
    return finish()


def chip_timing(name, netlist, late, early, reference_path, reference):
    sta = shutil.which("sta")
    if sta is None:
        result("FAIL", name, "OpenSTA (sta) is not on the path")
        return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_chip.tcl")
    with tempfile.TemporaryDirectory() as folder:
        environment = dict(os.environ, VIEWS_NETLIST=os.path.abspath(netlist), VIEWS_LATE=os.path.abspath(late),
                           VIEWS_EARLY=os.path.abspath(early), VIEWS_REFERENCE=os.path.abspath(reference_path),
                           VIEWS_TOP=os.path.join(folder, "chip_top.v"), VIEWS_CHIP=os.path.join(folder, "chip.txt"))
        try:
            run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], env=environment,
                                 capture_output=True, text=True, timeout=CHIP_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            result("FAIL", name, f"OpenSTA ran past {CHIP_TIMEOUT_S} s")
            return
        errors = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"(Error|Warning)", line)]
        if run.returncode != 0 or errors:
            result("FAIL", name, f"OpenSTA exit status {run.returncode}: {listing(errors, 2) or run.stderr[-200:]}")
            return
        try:
            chip = read_reference(environment["VIEWS_CHIP"])
        except (OSError, ParseError) as error:
            result("FAIL", name, f"chip timing not read: {error}")
            return
    problems = []
    compared = 0
    worst = 0.0
    for (port, kind, edge, clock), value in sorted(reference["arcs"].items()):
        if kind not in ("setup", "hold", "latest", "earliest"):
            continue
        timed = chip["arcs"].get((port, kind, edge, clock))
        if timed is None:
            problems.append(f"{port} {kind} {edge} not timed")
            continue
        compared += 1
        worst = max(worst, abs(timed - value))
        if abs(timed - value) > ARC_TOLERANCE_PS:
            problems.append(f"{port} {kind} {edge} {timed:.1f} ps, STA {value:.1f} ps")
    hold(name, not problems and compared > 0,
         f"OpenSTA reads both models around an instance, {compared} port arcs within "
         f"{ARC_TOLERANCE_PS:g} ps of full timing, largest difference {worst:.1f} ps",
         f"{len(problems)} off: {listing(problems)}" if problems else "nothing compared")


def compare_arcs(name, mode, flow_corner, early, model, reference):
    if reference["mode"] != mode or reference["corner"] != flow_corner:
        result("FAIL", f"arcs_{name}", f"reference was timed in {reference['mode']} at {reference['corner']}, "
                                       f"not in {mode} at {flow_corner}")
        return
    arcs = model["arcs"]

    # CLOCK INSERTION
    off = []
    shown = []
    for (clock, side), value in sorted(reference["insertion"].items()):
        key = (clock, f"{side}_clock_tree_path", "cell_rise", None)
        if key not in arcs:
            off.append(f"{clock} has no {side} clock tree path")
            continue
        modelled = arcs[key][1][0]
        shown.append(f"{clock} {side} {modelled:.1f} ps (STA {value:.1f})")
        if abs(modelled - value) > INSERTION_TOLERANCE_PS:
            off.append(f"{clock} {side} {modelled:.1f} ps, STA {value:.1f} ps")
    hold(f"insertion_{name}", not off and bool(shown),
         f"clock insertion within {INSERTION_TOLERANCE_PS:g} ps of STA: " + "; ".join(shown), listing(off))

    # PORT ARCS
    # Inputs by their setup and hold constraints, outputs by the
    # clock-to-output delay at the reference's load: the latest path in the
    # late model and the earliest in the early one.
    output_kind = "earliest" if early else "latest"
    pairs = {"setup": "setup_rising", "hold": "hold_rising", output_kind: "rising_edge"}
    tables = {
        "setup": {"rise": "rise_constraint", "fall": "fall_constraint"},
        "hold": {"rise": "rise_constraint", "fall": "fall_constraint"},
        output_kind: {"rise": "cell_rise", "fall": "cell_fall"},
    }
    rows = {}
    problems = []
    compared = 0
    bounded = set()
    for (port, kind, edge, clock), value in sorted(reference["arcs"].items()):
        if kind == "max_delay":
            bounded.add(port)
            continue
        if kind not in pairs:
            continue
        key = (port, pairs[kind], tables[kind][edge], clock)
        if key not in arcs:
            problems.append(f"{port} has no {kind} arc to {clock} for a {edge} edge")
            continue
        index, values = arcs[key]
        if kind == output_kind:
            if port not in reference["loads"]:
                problems.append(f"{port} has no reference load")
                continue
            # Evaluated as the chip level evaluates it: the port's load plus
            # the pin capacitance that the model gives the output
            load = reference["loads"][port] + model["capacitance"].get(port, 0.0)
            modelled = table_value(index, values, load)
        else:
            modelled = values[0]
        compared += 1
        difference = modelled - value
        if abs(difference) > ARC_TOLERANCE_PS:
            problems.append(f"{port} {kind} {edge} {modelled:.1f} ps, STA {value:.1f} ps")
        # The bus's worst bit: the earliest output, otherwise the largest value
        worse = min if kind == "earliest" else max
        row = rows.setdefault((bus_name(port), kind, clock), {"model": modelled, "sta": value, "difference": 0.0,
                                                              "bits": set()})
        row["bits"].add(port)
        row["model"] = worse(row["model"], modelled)
        row["sta"] = worse(row["sta"], value)
        if abs(difference) > abs(row["difference"]):
            row["difference"] = difference

    worst = max((abs(row["difference"]) for row in rows.values()), default=0.0)
    hold(f"arcs_{name}", not problems and compared > 0,
         f"{compared} port arcs within {ARC_TOLERANCE_PS:g} ps of STA in {mode} at {flow_corner}, "
         f"largest difference {worst:.1f} ps",
         f"{len(problems)} off: {listing(problems)}" if problems else "nothing compared")
    print(f"  {'port':<14} {'arc':<8} {'clock':<9} {'bits':>4} {'model ps':>9} {'STA ps':>9} {'diff ps':>8}")
    for (bus, kind, clock), row in sorted(rows.items()):
        print(f"  {bus:<14} {kind:<8} {clock:<9} {len(row['bits']):4d} {row['model']:9.1f} {row['sta']:9.1f} "
              f"{row['difference']:8.1f}")
    only_bounded = {port for port in bounded if not any(key[0] == port and key[1] in pairs for key in reference["arcs"])}
    if only_bounded:
        print(f"  not compared, bounded by set_max_delay only: {listing(only_bounded, 8)}")
    timed = {key[0] for key in reference["arcs"]}
    untimed = {key[0] for key in arcs if key[0] not in timed and not key[1].endswith("clock_tree_path")}
    if untimed:
        print(f"  model arcs on ports that STA leaves untimed: {listing(untimed, 8)}")


def finish():
    verdict = "PASS" if results["FAIL"] == 0 and results["PASS"] > 0 else "FAIL"
    print(f"SUMMARY {verdict}: {results['PASS']} passed, {results['FAIL']} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
