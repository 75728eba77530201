# ----------------------------------------------------------------------------
# integration_figures.py    Integration datasheet figures from each grade's build
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys


class FigureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------

DESIGN = "kinneret_lbt"
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]

# Port load of the block's constraints, in fF. Clock-to-output arcs are read
# at the table point nearest to it.
PORT_LOAD_FF = 5.0

# Interfaces by pin name, in the order of the datasheet's pin table
INTERFACES = [
    ("``sense_*``",                                            r"sense_\w+"),
    ("``reg_*``, ``clk_reg``, ``rst_reg_n``",                  r"reg_\w+|clk_reg|rst_reg_n"),
    ("``status_*``",                                           r"status_\w+"),
    ("``txin_*``",                                             r"txin_\w+"),
    ("``txout_*``",                                            r"txout_\w+"),
    ("``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``", r"clk_core|rst_core_n|scan_en|test_mode"),
    ("``scan_in``, ``scan_out``",                              r"scan_in|scan_out"),
]

# Port groups of the slack table as (label, name pattern, direction, mode)
PORT_GROUPS = [
    ("``sense_*``",      r"sense_(?!tready)\w+", "INPUT",  "func"),
    ("``sense_tready``", r"sense_tready",        "OUTPUT", "func"),
    ("``txin_*``",       r"txin_(?!tready)\w+",  "INPUT",  "func"),
    ("``txin_tready``",  r"txin_tready",         "OUTPUT", "func"),
    ("``txout_tready``", r"txout_tready",        "INPUT",  "func"),
    ("``txout_*``",      r"txout_(?!tready)\w+", "OUTPUT", "func"),
    ("``status_*``",     r"status_\w+",          "OUTPUT", "func"),
    ("``reg_*``",        r"reg_\w+",             "INPUT",  "func"),
    ("``reg_*``",        r"reg_\w+",             "OUTPUT", "func"),
    ("``scan_in``",      r"scan_in",             "INPUT",  "shift"),
    ("``scan_out``",     r"scan_out",            "OUTPUT", "shift"),
]

# The sensing beat carries I in bits 9:0 and Q in bits 25:16. The other bits
# are unread, so their port slack is no path's and they are left out.
UNREAD_INPUTS = {f"sense_tdata[{bit}]" for bit in [*range(10, 16), *range(26, 32)]}

# Liberty arcs as (label, pin, related clock, timing type, tables)
ARCS = [
    ("``sense_tdata[0]`` setup to clk_core", "sense_tdata[0]", "clk_core", "setup_rising",
     ("rise_constraint", "fall_constraint")),
    ("``sense_tdata[0]`` hold to clk_core",  "sense_tdata[0]", "clk_core", "hold_rising",
     ("rise_constraint", "fall_constraint")),
    ("``txout_tvalid`` clock to output",     "txout_tvalid",   "clk_core", "rising_edge",
     ("cell_rise", "cell_fall")),
]

PROJECT_CHECKS = [
    ("scan shift",        "reports/scan_shift.rpt",       "SCAN SHIFT PASS",       "SCAN SHIFT FAIL"),
    ("reset four-state",  "reports/reset_xcheck.rpt",     "RESET XCHECK PASS",     "RESET XCHECK FAIL"),
    ("layout",            "reports/check_layout.rpt",     "CHECK LAYOUT PASS",     "CHECK LAYOUT FAIL"),
    ("accumulator loop",  "reports/accumulator_loop.rpt", "ACCUMULATOR LOOP PASS", "ACCUMULATOR LOOP FAIL"),
]


# ----------------------------------------------------------------------------
# Number format
# ----------------------------------------------------------------------------

def fixed(value, digits=1):
    text = f"{value:,.{digits}f}"
    return text.replace("-", "\u2212")


def um(value):
    return f"{value:.3f}"


def ps(value, digits=1):
    return f"{fixed(value, digits)} ps"


# ----------------------------------------------------------------------------
# Build folder of one grade
# ----------------------------------------------------------------------------

class Build:
    def __init__(self, grade, folder, run):
        self.grade = grade
        self.folder = pathlib.Path(folder)
        self.run = run
        self.cache = {}
        self.read = []
        if not self.folder.is_dir():
            raise FigureError(f"{grade}: build folder {folder} does not exist")

    def path(self, relative):
        path = self.folder / relative
        if not path.is_file():
            raise FigureError(f"{self.grade}: {path} is missing")
        return path

    def text(self, relative):
        if relative not in self.cache:
            path = self.path(relative)
            text = path.read_text(errors="replace")
            if not text.strip():
                raise FigureError(f"{self.grade}: {path} is empty")
            self.cache[relative] = text
            self.read.append(str(path))
        return self.cache[relative]

    def fail(self, relative, reason):
        raise FigureError(f"{self.grade}: {self.folder / relative}: {reason}")

    def signoff_path(self):
        return self.folder.parent / "signoff" / self.grade / "report.json"

    # ------------------------------------------------------------------------
    # Sign-off report
    # ------------------------------------------------------------------------

    def report(self):
        if "report.json" not in self.cache:
            path = self.signoff_path()
            if not path.is_file():
                raise FigureError(f"{self.grade}: {path} is missing")
            try:
                report = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise FigureError(f"{self.grade}: {path} is not JSON ({error})")
            for key in ("verdict", "figures", "checks", "name"):
                if key not in report:
                    raise FigureError(f"{self.grade}: {path} has no {key}")
            if report["name"] != self.grade:
                raise FigureError(f"{self.grade}: {path} is the report of {report['name']}")
            if report.get("early") or report.get("not_run"):
                raise FigureError(f"{self.grade}: {path} is a partial run (not run: {report.get('not_run')})")
            self.same_database(report, path)
            self.cache["report.json"] = report
            self.read.append(str(path))
        return self.cache["report.json"]

    # The sign-off records a digest of each file that it read, so a report of
    # another build of the same grade is found out here
    def same_database(self, report, path):
        odb = self.path("final.odb")
        keys = [key for key in report.get("inputs", {})
                if pathlib.PurePath(key).parts[-2:] == (self.folder.name, "final.odb")]
        if len(keys) != 1:
            raise FigureError(f"{self.grade}: {path} names no input {self.folder.name}/final.odb")
        digest = hashlib.sha256()
        with open(odb, "rb") as stream:
            while chunk := stream.read(1 << 24):
                digest.update(chunk)
        if digest.hexdigest() != report["inputs"][keys[0]]:
            raise FigureError(f"{self.grade}: {path} was signed off on another {odb}")
        self.read.append(str(odb))

    def figure(self, name):
        figures = self.report()["figures"]
        if name not in figures or not isinstance(figures[name], (int, float)):
            raise FigureError(f"{self.grade}: {self.signoff_path()} has no figure {name}")
        return float(figures[name])

    def item(self, check, name):
        checks = self.report()["checks"]
        if check not in checks:
            raise FigureError(f"{self.grade}: {self.signoff_path()} has no check {check}")
        for item in checks[check]["items"]:
            if item["name"] == name:
                return item
        raise FigureError(f"{self.grade}: {self.signoff_path()}: check {check} has no item {name}")

    # ------------------------------------------------------------------------
    # Key and value reports
    # ------------------------------------------------------------------------

    def keyed(self, relative, key):
        lines = [line for line in self.text(relative).splitlines() if line.split()[:1] == [key]]
        if len(lines) != 1:
            self.fail(relative, f"{len(lines)} lines for {key}, one expected")
        return lines[0].split(None, 1)[1].strip() if len(lines[0].split()) > 1 else ""

    def keyed_number(self, relative, key):
        value = self.keyed(relative, key)
        try:
            return float(value)
        except ValueError:
            self.fail(relative, f"{key} is not a number ({value!r})")

    def check_line(self, relative, prefix, item):
        pattern = re.compile(rf"^{re.escape(prefix)}: (PASS|FAIL) {re.escape(item)}\s+(.*?)\s+limit (.*)$")
        found = [match for line in self.text(relative).splitlines() if (match := pattern.match(line))]
        if len(found) != 1:
            self.fail(relative, f"{len(found)} lines for the check {item}, one expected")
        if found[0][1] != "PASS":
            self.fail(relative, f"the check {item} failed: {found[0][2]}")
        return found[0][2]

    def verdict(self, relative, passed, failed):
        lines = self.text(relative).splitlines()
        ends = [line.strip() for line in lines if line.strip() in (passed, failed)]
        if not ends:
            self.fail(relative, f"no verdict line ({passed})")
        if ends[-1] != passed:
            self.fail(relative, ends[-1])
        return passed


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, build):
        relative = "final.def"
        text = build.text(relative)
        self.build, self.relative = build, relative
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            build.fail(relative, "no UNITS or rectangular DIEAREA")
        self.dbu = int(units[1])
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.tracks = [(axis, int(start), int(count), int(step), layer) for axis, start, count, step, layer in
                       re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)]
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.stripes = self._stripes(self._section(text, "SPECIALNETS"))

    def _section(self, text, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            self.build.fail(self.relative, f"no {name} section")
        return match[2]

    def _pins(self, body):
        pins = {}
        for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            name = statement.split()[0].replace("\\", "")
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            ports = []
            for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
                rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not rects or not place:
                    self.build.fail(self.relative, f"pin {name} has a port without a layer shape or a place")
                x, y, orient = int(place[1]), int(place[2]), place[3]
                for layer, *box in rects:
                    lx, ly, ux, uy = self._orient(list(map(int, box)), orient, name)
                    ports.append((layer, (x + lx) / self.dbu, (y + ly) / self.dbu, (x + ux) / self.dbu, (y + uy) / self.dbu))
            if not direction or not use:
                self.build.fail(self.relative, f"pin {name} has no direction or use")
            pins[name] = {"direction": direction[1], "use": use[1], "shapes": ports}
        if not pins:
            self.build.fail(self.relative, "no pins")
        return pins

    def _orient(self, box, orient, name):
        lx, ly, ux, uy = box
        turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
                 "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
                 "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                 "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
        if orient not in turns:
            self.build.fail(self.relative, f"pin {name} has the orientation {orient}")
        corners = [turns[orient](x, y) for x, y in ((lx, ly), (ux, uy))]
        xs, ys = [c[0] for c in corners], [c[1] for c in corners]
        return min(xs), min(ys), max(xs), max(ys)

    def _blockages(self, body):
        found = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.fullmatch(r"- (LAYER (\S+)|PLACEMENT)\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not match:
                self.build.fail(self.relative, f"blockage not read: {statement[:80]}")
            kind = match[2] or "placement"
            found.append((kind, *[int(value) / self.dbu for value in match.groups()[2:]]))
        return found

    def _stripes(self, body):
        stripes = []
        for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            net = statement.split()[0]
            for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", statement):
                layer, width, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes.append((net, layer, int(width) / self.dbu, int(x1) / self.dbu, int(y1) / self.dbu,
                                int(x2) / self.dbu, int(y2) / self.dbu))
        if not stripes:
            self.build.fail(self.relative, "no supply stripes in SPECIALNETS")
        return stripes

    def blockage(self, kind):
        found = [box[1:] for box in self.blockages if box[0] == kind]
        if len(found) != 1:
            self.build.fail(self.relative, f"{len(found)} {kind} blockages, one expected")
        return found[0]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(text, relative, build):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        content = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return content
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                content["attributes"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["name"] = name, arguments
                    content["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    content["attributes"].setdefault(name, arguments)
            else:
                build.fail(relative, f"Liberty not read near token {position} ({token!r})")
        return content

    try:
        top = group()
    except IndexError:
        build.fail(relative, "Liberty ends inside a group")
    libraries = [child for child in top["groups"] if child["type"] == "library"]
    if len(libraries) != 1:
        build.fail(relative, f"{len(libraries)} library groups, one expected")
    return libraries[0]


def table_values(table, relative, build, what):
    def numbers(value):
        if isinstance(value, list):
            value = " ".join(value)
        return [float(number) for number in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", value)]

    values = table["attributes"].get("values")
    if values is None:
        build.fail(relative, f"{what} has no values")
    flat = numbers(values)
    first = numbers(table["attributes"].get("index_1", ""))
    second = numbers(table["attributes"].get("index_2", ""))
    rows = max(len(first), 1)
    if len(flat) != rows * max(len(second), 1):
        build.fail(relative, f"{what} has {len(flat)} values for a {rows} by {len(second)} table")
    return first, second, flat


def liberty_arc(build, corner, pin_name, clock, timing_type, tables):
    relative = f"final_{corner}.lib"
    key = ("liberty", corner)
    if key not in build.cache:
        build.cache[key] = liberty_groups(build.text(relative), relative, build)
    library = build.cache[key]
    time_unit = library["attributes"].get("time_unit", "")
    cap_unit = library["attributes"].get("capacitive_load_unit", [])
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    if scale is None:
        build.fail(relative, f"time_unit {time_unit!r} not read")
    cap_scale = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}.get(tuple(str(value).lower() for value in cap_unit))
    if cap_scale is None:
        build.fail(relative, f"capacitive_load_unit {cap_unit!r} not read")
    cells = [child for child in library["groups"] if child["type"] == "cell"]
    if len(cells) != 1:
        build.fail(relative, f"{len(cells)} cells, one expected")
    bus, _, bit = pin_name.partition("[")
    owner = None
    for child in cells[0]["groups"]:
        if child["type"] == "pin" and child["name"] == [pin_name]:
            owner = child
        if child["type"] == "bus" and child["name"] == [bus]:
            owner = next((pin for pin in child["groups"] if pin["type"] == "pin" and pin["name"] == [pin_name]), child)
    if owner is None:
        build.fail(relative, f"no pin {pin_name}")
    arcs = [group for group in owner["groups"] if group["type"] == "timing"
            and group["attributes"].get("related_pin") == clock and group["attributes"].get("timing_type") == timing_type]
    if len(arcs) != 1:
        build.fail(relative, f"{len(arcs)} {timing_type} arcs from {clock} at {pin_name}, one expected")
    values = []
    for name in tables:
        table = [group for group in arcs[0]["groups"] if group["type"] == name]
        if len(table) != 1:
            build.fail(relative, f"no {name} table in the {timing_type} arc of {pin_name}")
        first, second, flat = table_values(table[0], relative, build, f"{name} of {pin_name}")
        if timing_type != "rising_edge":
            values.append((flat[0] * scale, None))
            continue
        template = [child for child in library["groups"] if child["type"] == "lu_table_template"
                    and child["name"] == table[0]["name"]]
        if len(template) != 1:
            build.fail(relative, f"{name} of {pin_name} has no table template")
        variables = [template[0]["attributes"].get(f"variable_{index}") for index in (1, 2)]
        if "total_output_net_capacitance" not in variables:
            build.fail(relative, f"{name} of {pin_name} has no load index")
        by_load = variables.index("total_output_net_capacitance") == 0
        loads = [value * cap_scale for value in (first if by_load else second)]
        column = min(range(len(loads)), key=lambda index: abs(loads[index] - PORT_LOAD_FF))
        # Two-dimensional tables are read at their smallest input transition
        position = column * max(len(second), 1) if by_load else column
        values.append((flat[position] * scale, loads[column]))
    return values


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

Table = collections.namedtuple("Table", "key sentence header rows")


def grade_header(builds, first):
    return first + [f"``{build.grade}`` ({build.run})" for build in builds]


def each_grade(builds, measure):
    found, errors = [], []
    for build in builds:
        try:
            found.append(measure(build))
        except FigureError as error:
            errors.append(str(error))
    if errors:
        raise FigureError("\n".join(errors))
    return found


def shared_table(key, sentence, builds, header, measure):
    tables = list(zip(builds, each_grade(builds, measure)))
    reference_build, reference = tables[0]
    for build, rows in tables[1:]:
        if rows != reference:
            difference = next((f"{a} against {b}" for a, b in zip(reference, rows) if a != b),
                              f"{len(reference)} rows against {len(rows)}")
            raise FigureError(f"{key}: {reference_build.grade} and {build.grade} differ, {difference}")
    runs = " and ".join(dict.fromkeys(build.run for build in builds))
    return Table(key, sentence.replace("{runs}", runs), header, reference)


def per_grade_table(key, sentence, builds, first, keys, measure):
    columns = each_grade(builds, measure)
    rows = []
    for index, label in enumerate(keys):
        rows.append(list(label) + [column[index] for column in columns])
    return Table(key, sentence, grade_header(builds, first), rows)


def outline(build):
    layout = build_def(build)
    line = build.check_line("reports/check_layout.rpt", "check_layout", "outline")
    match = re.fullmatch(r"die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um", line)
    if not match:
        build.fail("reports/check_layout.rpt", f"outline line not read: {line}")
    die_x, die_y, core_x, core_y = map(float, match.groups())
    lx, ly, ux, uy = layout.die
    if (lx, ly) != (0, 0) or abs(ux - die_x) > 1e-6 or abs(uy - die_y) > 1e-6:
        build.fail("final.def", f"DIEAREA {layout.die} differs from the layout check's die")
    insets = {round((die_x - core_x) / 2, 3), round((die_y - core_y) / 2, 3)}
    if len(insets) != 1:
        build.fail("reports/check_layout.rpt", "the core is not inset equally on every side")
    return [["Die", f"{um(die_x)} \u00d7 {um(die_y)} \u00b5m ({fixed(die_x * die_y, 0)} \u00b5m\u00b2)"],
            ["Core", f"{um(core_x)} \u00d7 {um(core_y)} \u00b5m, inset {insets.pop():.2f} \u00b5m on every side"]]


def build_def(build):
    if "def" not in build.cache:
        build.cache["def"] = Def(build)
    return build.cache["def"]


def pin_edge(layout, shape):
    _, lx, ly, ux, uy = shape
    width, height = layout.die[2], layout.die[3]
    edges = [name for name, touches in (("west", lx <= 0), ("east", ux >= width),
                                        ("south", ly <= 0), ("north", uy >= height)) if touches]
    return edges


def pins(build):
    layout = build_def(build)
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    rows = []
    sizes = set()
    for label, pattern in INTERFACES:
        members = [name for name in signal if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
        if not members:
            build.fail("final.def", f"no pin of {label}")
        claimed |= set(members)
        edges, layers, centres = set(), set(), []
        for name in members:
            shapes = signal[name]["shapes"]
            if len(shapes) != 1:
                build.fail("final.def", f"pin {name} has {len(shapes)} shapes")
            layer, lx, ly, ux, uy = shapes[0]
            edge = pin_edge(layout, shapes[0])
            if len(edge) != 1:
                build.fail("final.def", f"pin {name} is on no single edge")
            edges.add(edge[0])
            layers.add(layer)
            across = (ux - lx, uy - ly) if edge[0] in ("west", "east") else (uy - ly, ux - lx)
            sizes.add(tuple(round(value, 3) for value in across))
            centres.append(((ly + uy) / 2) if edge[0] in ("west", "east") else ((lx + ux) / 2))
        if len(edges) != 1 or len(layers) != 1:
            build.fail("final.def", f"{label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        axis = "y" if next(iter(edges)) in ("west", "east") else "x"
        rows.append([label, str(len(members)), edges.pop(), layers.pop(),
                     f"{axis} {um(min(centres))} to {um(max(centres))}"])
    if unclaimed := sorted(set(signal) - claimed):
        build.fail("final.def", f"pins of no interface: {', '.join(unclaimed[:5])}")
    if len(sizes) != 1:
        build.fail("final.def", f"signal pins of {len(sizes)} sizes")
    supply = []
    for net in ("VDD", "VSS"):
        if net not in layout.pins:
            build.fail("final.def", f"no supply pin {net}")
        layers = {shape[0] for shape in layout.pins[net]["shapes"]}
        supply.append((len(layout.pins[net]["shapes"]), tuple(sorted(layers))))
    if supply[0] != supply[1]:
        build.fail("final.def", f"VDD has {supply[0]} shapes and VSS {supply[1]}")
    rows.append(["``VDD``, ``VSS``", f"{supply[0][0]} each", "top", ", ".join(supply[0][1]), "section 3.1"])
    length, width = sizes.pop()
    rows.append(["Signal pin shape", "", "", "", f"{um(length)} \u00d7 {um(width)} \u00b5m, on the die boundary"])
    return rows


def strap_groups(build):
    layout = build_def(build)
    groups = collections.defaultdict(list)
    for net, layer, width, x1, y1, x2, y2 in layout.stripes:
        if width == 0:
            continue
        if x1 == x2:
            groups[(layer, "vertical", net, width)].append((x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            groups[(layer, "horizontal", net, width)].append((y1, min(x1, x2), max(x1, x2)))
        else:
            build.fail("final.def", f"diagonal stripe on {layer}")
    return groups


def pitches(centres):
    return sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})


# Straps of one extent form one grid region. A step between neighbours that
# recurs in at least this many places is a pitch, and the rest are the gaps
# between regions and round the keep-out and channel.
PITCH_RECURRENCE = 5


def main_pitches(spans):
    regions = collections.defaultdict(set)
    for centre, low, high in spans:
        regions[(low, high)].add(centre)
    steps = collections.Counter()
    for centres in regions.values():
        centres = sorted(centres)
        steps.update(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    found = sorted((step for step, count in steps.items() if count >= PITCH_RECURRENCE), reverse=True)
    if not found:
        raise FigureError(f"no recurring strap pitch among {dict(steps)}")
    return found


def straps(build):
    groups = strap_groups(build)
    rows = []
    for layer in ("M9", "M8"):
        for net in ("VSS", "VDD"):
            found = [(key, spans) for key, spans in groups.items() if key[0] == layer and key[2] == net]
            if len(found) != 1:
                build.fail("final.def", f"{len(found)} stripe widths of {net} on {layer}, one expected")
            (_, direction, _, width), spans = found[0]
            centres = sorted({span[0] for span in spans})
            steps = pitches(centres)
            if len(steps) != 1:
                build.fail("final.def", f"{net} on {layer} has pitches {steps}")
            low, high = min(span[1] for span in spans), max(span[2] for span in spans)
            axis, along = ("x", "y") if direction == "vertical" else ("y", "x")
            rows.append([layer, direction, net, f"{width:.1f} \u00b5m", f"{steps[0]:.1f} \u00b5m", str(len(centres)),
                         f"{axis} = {centres[0]:.2f} + {steps[0]:.1f} k, {along} {um(low)} to {um(high)}"])
    for layer in ("M6", "M5"):
        found = [(key, spans) for key, spans in groups.items() if key[0] == layer]
        if not found:
            build.fail("final.def", f"no supply stripes on {layer}")
        for (_, direction, net, width), spans in sorted(found, key=lambda entry: entry[0][2], reverse=True):
            rows.append([layer, direction, net, f"{width:.3f} \u00b5m", ", ".join(f"{step:g} \u00b5m" for step in main_pitches(spans)),
                         str(len({span[0] for span in spans})), "inside"])
    pad = re.findall(r"^pdn: widest M7 via pad ([\d.]+) um, limit ([\d.]+) um$", build.text("logs/3_pdn.log"), re.M)
    if len(pad) != 1:
        build.fail("logs/3_pdn.log", "no line for the widest M7 via pad")
    rows.append(["M7", "", "", f"{float(pad[0][0]):.3f} \u00b5m", "", "", f"widest via pad, limit {float(pad[0][1]):.3f} \u00b5m"])
    return rows


def keepout(build):
    layout = build_def(build)
    lx, ly, ux, uy = layout.blockage("placement")
    line = build.check_line("reports/check_layout.rpt", "check_layout", "keepout_box")
    match = re.match(r"x ([\d.]+) to ([\d.]+), y ([\d.]+) to ([\d.]+) um \(([\d.]+)%\)", line)
    if not match:
        build.fail("reports/check_layout.rpt", f"keepout_box line not read: {line}")
    if [float(value) for value in match.groups()[:4]] != [lx, ux, ly, uy]:
        build.fail("reports/check_layout.rpt", "the keep-out differs from the DEF's placement blockage")
    low = [layer for layer, *box in layout.blockages if layer != "placement" and box == [lx, ly, ux, uy]]
    if low != ["M1", "M2", "M3", "M4"]:
        build.fail("final.def", f"the keep-out blocks the layers {low}, M1 to M4 expected")
    for item in ("keepout_cells", "keepout_signal_wires", "keepout_supply_wires"):
        build.check_line("reports/check_layout.rpt", "check_layout", item)
    return [["Square", f"x {um(lx)} to {um(ux)} \u00b5m, y {um(ly)} to {um(uy)} \u00b5m"],
            ["Share of the die", f"{float(match[5]):.2f}%"],
            ["Blocked layers", "placement, M1 to M4"]]


def channel(build):
    layout = build_def(build)
    cx1, cy1, cx2, cy2 = layout.blockage("M6")
    ax1, ay1, ax2, ay2 = layout.blockage("M5")
    width = layout.die[2]
    if cx2 != width:
        build.fail("final.def", f"the M6 channel ends at x {cx2}, not at the east edge {width}")
    tracks = [entry for entry in layout.tracks if entry[0] == "Y" and entry[4] == "M6"]
    if len(tracks) != 1:
        build.fail("final.def", f"{len(tracks)} horizontal track sets on M6, one expected")
    _, start, count, step, _ = tracks[0]
    inside = [start + index * step for index in range(count)
              if cy1 * layout.dbu < start + index * step < cy2 * layout.dbu]
    build.check_line("reports/check_layout.rpt", "check_layout", "channel_blockages")
    build.check_line("reports/check_layout.rpt", "check_layout", "channel_shapes")
    east = [name for name, pin in layout.pins.items()
            for _, lx, ly, ux, uy in pin["shapes"] if ux >= width and ly < cy2 and uy > cy1]
    if east:
        build.fail("final.def", f"pins on the east edge beside the channel: {', '.join(east[:3])}")
    return [["East edge stretch", f"y {um(cy1)} to {um(cy2)} \u00b5m at x {um(width)} \u00b5m, no pin there"],
            ["Channel", f"x {um(cx1)} to {um(cx2)} \u00b5m, y {um(cy1)} to {um(cy2)} \u00b5m, on M6"],
            ["Tracks", f"{len(inside)} M6 tracks at {step / layout.dbu * 1000:.0f} nm"],
            ["Access area", f"x {um(ax1)} to {um(ax2)} \u00b5m, y {um(ay1)} to {um(ay2)} \u00b5m"]]


def ir_drop(build):
    column = []
    for net in ("VDD", "VSS"):
        item = build.item("ir", f"drop/{net}")
        match = re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", item["text"])
        if not match:
            raise FigureError(f"{build.grade}: {build.signoff_path()}: ir item drop/{net} not read: {item['text']}")
        share, limit, millivolts, where, x, y = match.groups()
        share, limit = float(share), float(limit)
        column += [f"{share:.2f}% ({float(millivolts):.2f} mV)", f"({x}, {y}), ``{where}``",
                   f"{limit - share:.2f}% of {limit:g}%"]
    return column


def ir_keys():
    return [(net, part) for net in ("VDD", "VSS") for part in ("Block's drop", "Worst place (\u00b5m)", "Left for the SoC grid")]


def clock_keys():
    keys = []
    for clock in ("clk_core", "clk_reg"):
        for _, corner in CORNERS:
            keys.append((f"``{clock}`` mean arrival at registers", corner))
        for _, corner in CORNERS:
            keys.append((f"``{clock}`` worst port register", corner))
    keys += [("Worst ``clk_core`` port register", "SS"), ("Clock skew over registers, largest", "all"),
             ("Clock slew, largest", "TT"), ("Clock buffers", "")]
    return keys


def port_skew(build, corner, clock):
    item = build.item("clocks", f"port_skew/func/{corner}/{clock}")
    match = re.fullmatch(r"(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over", item["text"])
    if not match:
        raise FigureError(f"{build.grade}: {build.signoff_path()}: item port_skew/func/{corner}/{clock} not read: {item['text']}")
    if item["status"] != "pass":
        raise FigureError(f"{build.grade}: port_skew/func/{corner}/{clock} is {item['status']}: {item['text']}")
    return float(match[1]) * 1000, float(match[2]) * 1000, match[3], int(match[7])


def clock_tree(build):
    column = []
    for clock in ("clk_core", "clk_reg"):
        for _, corner in CORNERS:
            column.append(ps(build.figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1000))
        for _, corner in CORNERS:
            off, bar, _, count = port_skew(build, corner, clock)
            column.append(f"{ps(off)} of {ps(bar, 2)}, {count} registers")
    _, _, pin, _ = port_skew(build, "SS", "clk_core")
    column.append(f"``{pin.replace('/CLK', '')}``")
    column.append(ps(build.figure("clock_skew_ns") * 1000))
    column.append(ps(build.figure("clock_slew_ps")))
    column.append(fixed(build.keyed_number("reports/cts.rpt", "clock_buffers"), 0))
    return column


def scan_chains(build):
    relative = "reports/scan_chains.rpt"
    lines = build.text(relative).splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        build.fail(relative, "no header line")
    chains = {}
    for line in lines[1:]:
        match = re.match(r"^(\d+)\s+(clk_\w+)\s+(\d+)\s+\S", line)
        if not match:
            build.fail(relative, f"line not read: {line[:60]}")
        chains[int(match[1])] = (match[2], int(match[3]))
    shift = "reports/scan_shift.rpt"
    build.verdict(shift, "SCAN SHIFT PASS", "SCAN SHIFT FAIL")
    polarity = {}
    for line in build.text(shift).splitlines():
        match = re.match(r"^(\d+)\s+(clk_\w+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(\d+)\s+(\d+)\s", line)
        if match:
            chain = int(match[1])
            if chain not in chains or chains[chain] != (match[2], int(match[3])):
                build.fail(shift, f"chain {chain} differs from {relative}")
            if int(match[7]) or int(match[8]):
                build.fail(shift, f"chain {chain} has mismatches")
            polarity[chain] = match[5]
    if sorted(polarity) != sorted(chains) or sorted(chains) != list(range(len(chains))):
        build.fail(shift, f"chains {sorted(polarity)} shifted, {sorted(chains)} stitched")
    return {chain: (clock, flops, polarity[chain]) for chain, (clock, flops) in chains.items()}


def port_slacks(build):
    layout = build_def(build)
    slacks = {}
    for mode in MODES:
        for corner, _ in (CORNERS[0], CORNERS[2]):
            relative = f"reports/final_{mode}_{corner}_sdc.rpt"
            found = {}
            for line in build.text(relative).splitlines():
                if re.match(r"^(setup|hold)_(wns|tns)_ps\s|^endpoints\s", line):
                    continue
                match = re.fullmatch(r"port (\{[^}]*\}|\S+) (\S+) (\S+)", line.strip())
                if not match:
                    build.fail(relative, f"line not read: {line[:60]}")
                name = match[1].strip("{}")
                found[name] = [float(value) if re.fullmatch(r"-?\d+(\.\d+)?", value) else None
                               for value in match.groups()[1:]]
            if not found:
                build.fail(relative, "no port lines")
            slacks[(mode, corner)] = found
    column = []
    for label, pattern, direction, mode in PORT_GROUPS:
        members = [name for name, pin in layout.pins.items() if pin["direction"] == direction
                   and re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)) and name not in UNREAD_INPUTS]
        if not members:
            build.fail("final.def", f"no {direction.lower()} pin of {label}")
        cells = []
        for corner, side in (("slow", 0), ("fast", 1)):
            table = slacks[(mode, corner)]
            missing = [name for name in members if name not in table]
            if missing:
                build.fail(f"reports/final_{mode}_{corner}_sdc.rpt", f"no line for port {missing[0]}")
            timed = [(table[name][side], name) for name in members if table[name][side] is not None and abs(table[name][side]) < 1e20]
            if not timed:
                build.fail(f"reports/final_{mode}_{corner}_sdc.rpt", f"no timed port of {label}")
            value, name = min(timed)
            cells.append(f"{ps(value)}, ``{name}``" if len(members) > 1 else ps(value))
        column.append(cells)
    return column


def port_keys():
    return [(label, "in" if direction == "INPUT" else "out", mode) for label, _, direction, mode in PORT_GROUPS]


def power(build):
    parts = [("clock", "Clock tree"), ("sequential", "Sequential cells"), ("combinational", "Combinational cells"),
             ("macro", "SRAMs, Liberty and estimate")]
    column = [f"{build.figure(f'{part}_power_mw'):.1f} mW" for part, _ in parts]
    column.append(f"{build.figure('power_mw'):.1f} mW")
    column.append(f"{build.figure('leakage_power_mw'):.2f} mW")
    return column


def power_keys():
    return [("Clock tree",), ("Sequential cells",), ("Combinational cells",),
            ("SRAMs by their Liberty and the estimates (8 macros)",), ("Total of one instance",), ("Leakage, included above",)]


def arcs(build):
    column = []
    for _, pin, clock, timing_type, tables in ARCS:
        for corner, _ in CORNERS:
            (rise, load), (fall, _) = liberty_arc(build, corner, pin, clock, timing_type, tables)
            text = f"{fixed(rise)}, {fixed(fall)} ps"
            column.append(text + (f" at {load:.2f} fF" if load is not None else ""))
    return column


def arc_keys():
    return [(label, name) for label, *_ in ARCS for _, name in CORNERS]


def physical_cells(build):
    relative = "reports/check_layout.rpt"
    text = build.text(relative)
    cells = re.findall(r"^check_layout: info cells (\d+), taps (\d+), macros (\d+)$", text, re.M)
    fill = re.findall(r"^check_layout: info fill ([\d.]+)% of the core, ([\d.]+)% in all \((\d+) fill cells ([\d.]+) um2, (\d+) decap cells ([\d.]+) um2\)$", text, re.M)
    if len(cells) != 1 or len(fill) != 1:
        build.fail(relative, "no info lines for cells and fill")
    slvt = build.check_line(relative, "check_layout", "slvt_share")
    utilization = build.check_line(relative, "check_layout", "utilization")
    return [fixed(int(cells[0][0]), 0), fixed(int(fill[0][2]), 0), fixed(int(fill[0][4]), 0), fixed(int(cells[0][1]), 0),
            cells[0][2], slvt.split(" (")[0], utilization.split(" (")[0]]


def physical_keys():
    return [("Standard cells, without fill, decap and taps",), ("Fill cells",), ("Decap cells",), ("Tap cells",),
            ("SRAM macros",), ("SLVT share of the standard cells",), ("Utilization, cells, taps and macros",)]


def signoff_slacks(build):
    column = []
    for word, mode in (("setup", "func"), ("setup", "shift"), ("hold", "func"), ("hold", "shift")):
        for _, corner in CORNERS:
            column.append(ps(build.figure(f"{word}_slack_{mode}_{corner}_ns") * 1000))
    return column


def slack_keys():
    return [(f"{word.capitalize()}, {mode}", corner) for word, mode in
            (("setup", "func"), ("setup", "shift"), ("hold", "func"), ("hold", "shift")) for _, corner in CORNERS]


def verdicts(build):
    report = build.report()
    states = collections.Counter(result["status"] for result in report["checks"].values())
    unknown = set(states) - {"pass", "n/a", "open", "fail", "error"}
    if unknown:
        raise FigureError(f"{build.grade}: {build.signoff_path()}: check states {sorted(unknown)} not read")
    column = [f"``SIGNOFF {report['verdict']}``", str(states["pass"]), str(states["n/a"]),
              str(states["open"]), str(states["fail"] + states["error"])]
    for _, relative, passed, failed in PROJECT_CHECKS:
        column.append(build.verdict(relative, passed, failed).split()[-1].lower())
    loop = build.keyed_number("reports/accumulator_loop.rpt", "accumulator_loop_slack_ps")
    column.append(ps(loop))
    views = "reports/check_views.rpt"
    failures = re.findall(r"^check_views: (\d+) failures$", build.text(views), re.M)
    passes = re.findall(r"^check_views: PASS ", build.text(views), re.M)
    if len(failures) != 1 or failures[0] != "0" or not passes:
        build.fail(views, f"view check ends with {failures or 'no count of failures'}")
    column.append(f"pass, {len(passes)} items")
    sdc = 0
    for mode in MODES:
        for corner, _ in CORNERS:
            relative = f"reports/check_{mode}_{corner}_sdc.rpt"
            ends = re.findall(r"^check_mode_sdc: (\d+) failures$", build.text(relative), re.M)
            if ends != ["0"]:
                build.fail(relative, f"SDC check ends with {ends or 'no count of failures'}")
            sdc += 1
    column.append(f"pass, {sdc} files")
    return column


def verdict_keys():
    return ([("Sign-off verdict",), ("Checks passed",), ("Checks not applicable",), ("Checks open",), ("Checks failed",)]
            + [(f"Project check, {name}",) for name, *_ in PROJECT_CHECKS]
            + [("Accumulator loop setup slack at SS",), ("View check",), ("SDC checks of each mode and corner",)])


def abstracts(builds):
    texts = []
    for build in builds:
        lines = build.text(f"abstract/{DESIGN}.lef").splitlines()
        if len(lines) < 2 or "generated by" not in lines[0]:
            build.fail(f"abstract/{DESIGN}.lef", "first line names no generator")
        if not re.search(rf"^MACRO {DESIGN}$", "\n".join(lines), re.M):
            build.fail(f"abstract/{DESIGN}.lef", f"no MACRO {DESIGN}")
        texts.append(lines[1:])
    for build, lines in zip(builds[1:], texts[1:]):
        if lines != texts[0]:
            line = next((index + 2 for index, (a, b) in enumerate(zip(texts[0], lines)) if a != b), min(len(lines), len(texts[0])) + 2)
            raise FigureError(f"abstract: {builds[0].grade} and {build.grade} differ from line {line}")
    return len(texts[0]) + 1


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def list_table(table):
    widths = [max(len(str(cell)) for cell in column) for column in zip(table.header, *table.rows)]
    total = sum(widths)
    shares = [max(4, round(100 * width / total)) for width in widths]
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, shares))}", ""]
    for row in [table.header] + table.rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def write(path, builds, tables, commit):
    runs = ", ".join(f"{build.grade} {build.run}" for build in builds)
    lines = [f".. Generated by scripts/integration_figures.py from commit {commit}, {runs}.", ""]
    for table in tables:
        lines += [f".. {table.key} begins", "", table.sentence, ""] + list_table(table) + ["", f".. {table.key} ends", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the integration datasheet's figures from each grade's build.")
    parser.add_argument("--grade", action="append", required=True, metavar="NAME=BUILD_FOLDER")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LABEL")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        folders = dict(entry.split("=", 1) for entry in arguments.grade)
        runs = dict(entry.split("=", 1) for entry in arguments.run)
    except ValueError:
        print("integration_figures: --grade and --run take NAME=VALUE", file=sys.stderr)
        return 2
    if len(folders) != len(arguments.grade) or set(folders) != set(runs):
        print("integration_figures: each grade needs one --grade and one --run", file=sys.stderr)
        return 2

    try:
        builds = [Build(grade, folders[grade], runs[grade]) for grade in folders]
        tables = build_tables(builds)
    except FigureError as error:
        for line in str(error).splitlines():
            print(f"integration_figures: error: {line}", file=sys.stderr)
        print("INTEGRATION FIGURES FAIL", file=sys.stderr)
        pathlib.Path(arguments.output).unlink(missing_ok=True)
        return 1

    write(arguments.output, builds, tables, arguments.commit)
    for build in builds:
        print(f"integration_figures: {build.grade} read {len(build.read)} files")
        for path in build.read:
            print(f"integration_figures:   {path}")
    print(f"integration_figures: {len(tables)} tables written to {arguments.output}")
    return 0


def scan_chain_table(builds):
    chains = list(zip(builds, each_grade(builds, scan_chains)))
    numbers = sorted(chains[0][1])
    for build, found in chains[1:]:
        if sorted(found) != numbers or any(found[chain][0] != chains[0][1][chain][0] for chain in numbers):
            raise FigureError(f"scan chains: {build.grade} has other chains or clocks than {chains[0][0].grade}")
    return Table(
        "scan_chains", "The chains below are read from the chain report of the tree stage and the shift simulation of "
        "the final netlist, which passed in every grade listed.",
        ["Chain", "Clock"] + [f"``{build.grade}`` flip-flops, polarity ({build.run})" for build, _ in chains],
        [[str(chain), chains[0][1][chain][0]] + [f"{found[chain][1]}, {found[chain][2]}" for _, found in chains]
         for chain in numbers])


def port_slack_table(builds):
    columns = each_grade(builds, port_slacks)
    rows = []
    for index, (label, direction, mode) in enumerate(port_keys()):
        rows.append([label, direction, "setup at SS"] + [column[index][0] for column in columns])
        rows.append(["", "", "hold at FF"] + [column[index][1] for column in columns])
    return Table(
        "port_slacks", "The worst port slacks below are read from the reference timing of each mode's SDC view, in "
        "function mode and for the scan ports in shift mode, with the worst pin of each group. The unread bits "
        "of ``sense_tdata`` are left out.",
        grade_header(builds, ["Ports", "Direction", "Check"]), rows)


def abstract_table(builds):
    lines = abstracts(builds)
    return Table(
        "abstract", "The abstract below is compared line for line between the grades, apart from its first line.",
        ["Item", "Value"], [["Abstract", f"``abstract/{DESIGN}.lef``, {lines} lines"],
                            ["Grades compared", ", ".join(f"``{build.grade}``" for build in builds)]])


def build_tables(builds):
    tables, errors = [], []

    def attempt(key, make):
        try:
            tables.append(make())
        except FigureError as error:
            errors.extend(f"{key} table: {line}" for line in str(error).splitlines())

    attempt("outline", lambda: shared_table(
        "outline", "The outline below is read from the final DEF and the layout check of {runs}.",
        builds, ["Item", "Value"], outline))
    attempt("pins", lambda: shared_table(
        "pins", "The pin stretches below are read from the final DEF of {runs}, with the first and last pin centre of "
        "each stretch.", builds, ["Interface", "Pins", "Edge", "Layer", "Stretch (\u00b5m)"], pins))
    attempt("straps", lambda: shared_table(
        "straps", "The supply straps below are read from the special nets of the final DEF of {runs}, and the M7 via "
        "pad from the power grid stage's log.", builds,
        ["Layer", "Direction", "Net", "Width", "Pitch", "Count", "Centres and use"], straps))
    attempt("keepout", lambda: shared_table(
        "keepout", "The keep-out below is the placement blockage of the final DEF of {runs}. The layout check "
        "found it so, with no cell, fill or decap and no M1 to M4 wire or supply shape of the block inside.", builds, ["Item", "Value"], keepout))
    attempt("channel", lambda: shared_table(
        "channel", "The channel and access area below are the M6 and M5 blockages of the final DEF of {runs}, with "
        "the M6 tracks inside the channel. The layout check found no shape of the block on M6 in the channel and "
        "none on V4 to M6 in the access area.", builds, ["Item", "Value"], channel))
    attempt("ir_drop", lambda: per_grade_table(
        "ir_drop", "The block's static drop below is the sign-off's, at TT with the supply held ideal at the M9 pins.",
        builds, ["Rail", "Figure"], ir_keys(), ir_drop))
    attempt("clock_tree", lambda: per_grade_table(
        "clock_tree", "The clock figures below are the sign-off's in function mode. A port register's figure is its "
        "distance from the mean arrival against the limit. The clock buffers are counted after the tree stage.",
        builds, ["Figure", "Corner"], clock_keys(), clock_tree))
    attempt("scan_chains", lambda: scan_chain_table(builds))
    attempt("port_slacks", lambda: port_slack_table(builds))
    attempt("power", lambda: per_grade_table(
        "power", "The power below is the sign-off's at TT on the routed design, from the activity of the power test's "
        "stretch with sensing and the TX stream at full rate.",
        builds, ["Part"], power_keys(), power))
    attempt("arcs", lambda: per_grade_table(
        "arcs", "The arcs below are read from each grade's Liberty views, rise then fall, at the smallest input "
        f"transition, and the clock-to-output arcs at the load index nearest {PORT_LOAD_FF:g} fF.",
        builds, ["Arc", "Corner"], arc_keys(), arcs))
    attempt("physical_cells", lambda: per_grade_table(
        "physical_cells", "The cell counts below are read from the layout check of the final database.",
        builds, ["Item"], physical_keys(), physical_cells))
    attempt("signoff_slacks", lambda: per_grade_table(
        "signoff_slacks", "The sign-off's worst slacks by mode and corner follow.",
        builds, ["Check", "Corner"], slack_keys(), signoff_slacks))
    attempt("verdicts", lambda: per_grade_table(
        "verdicts", "The sign-off's verdict, its checks by state and the project's own checks on the same build follow.",
        builds, ["Item"], verdict_keys(), verdicts))
    attempt("abstract", lambda: abstract_table(builds))
    if errors:
        raise FigureError("\n".join(errors))
    return tables


if __name__ == "__main__":
    sys.exit(main())
