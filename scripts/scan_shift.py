#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

SCRIPT_DIR      = pathlib.Path(__file__).resolve().parent
PROJECT_DIR     = SCRIPT_DIR.parent
BENCH           = SCRIPT_DIR / "scan_shift_tb.v"
MACRO_MODELS    = PROJECT_DIR / "tb" / "models"
TOP             = "kinneret_lbt"

LIBERTY_GROUPS  = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_OF_SUFFIX    = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_GATE_PINS = {"ENA": "enable", "SE": "test_enable", "CLK": "clock", "GCLK": "gated_clock"}

SCAN_ENABLE     = "scan_en"
CORE_CLOCK      = "clk_core"
REGISTER_CLOCK  = "clk_reg"

# Cycles past twice the longest chain, so that every chain is compared for
# its length plus at least 64 cycles. Limits are in seconds.
EXTRA_CYCLES    = 128
COMPILE_LIMIT   = 1200
RUN_LIMIT       = 1800


class ScanShiftError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokenize(text, origin):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ScanShiftError(f"{origin}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ScanShiftError(f"{origin}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell  = cell
        self.name  = name
        self.pins  = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path      = path
        try:
            self.text  = pathlib.Path(path).read_text()
        except OSError as error:
            raise ScanShiftError(f"cannot read {path}: {error.strerror}")
        self.tokens    = tokenize(self.text, path)
        self.index     = 0
        self.module    = None
        self.ports     = {}
        self.instances = []
        self.assigns   = {}
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise ScanShiftError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            self.fail(f"expected '{text}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        kind, text, _, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:]
        self.fail(f"expected a name, found '{text}'")

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def take_net(self):
        kind, text, _, _ = self.peek()
        if kind == "constant":
            self.take()
            return [text]
        if kind == "mark" and text == "{":
            self.take()
            nets = self.take_net()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.take_net()
            self.take("}")
            return nets
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if not bit.isdigit():
                self.fail(f"part select on {name} is not handled")
            self.take("]")
            return [f"{name}[{bit}]"]
        return [name]

    def parse(self):
        while self.index < len(self.tokens):
            self.take("module")
            if self.module is not None:
                self.fail("more than one module: the netlist is not flat")
            self.module = self.take_name()
            self.take("(")
            while self.peek()[1] != ")":
                self.take_name()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.parse_body()

    def parse_body(self):
        while True:
            kind, text, _, _ = self.peek()
            if text == "endmodule":
                self.take()
                return
            if text in ("input", "output", "inout", "wire"):
                self.take()
                width = self.take_range()
                while True:
                    name = self.take_name()
                    if text != "wire":
                        self.ports[name] = (text, width)
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif text == "assign":
                self.take()
                target = self.take_net()
                self.take("=")
                source = self.take_net()
                self.take(";")
                if len(target) != 1 or len(source) != 1:
                    self.fail("assign wider than one bit")
                self.assigns[target[0]] = source[0]
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail(f"unexpected '{text}'")

    def parse_instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on {cell} are not handled")
        instance = Instance(cell, self.take_name())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            start = self.peek()[2]
            nets = [] if self.peek()[1] == ")" else self.take_net()
            end = self.tokens[self.index - 1][3] if nets else start
            self.take(")")
            if nets:
                instance.pins[pin]  = nets[0] if len(nets) == 1 else tuple(nets)
                instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)


def port_bits(netlist, name, direction):
    if name not in netlist.ports:
        raise ScanShiftError(f"{netlist.path}: no port {name}")
    found, width = netlist.ports[name]
    if found != direction:
        raise ScanShiftError(f"{netlist.path}: port {name} is an {found}, not an {direction}")
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_files(cells):
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise ScanShiftError("FLOW_HOME is not set")
    library_dir = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    vts = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            vts.add(VT_OF_SUFFIX[match.group(1)])
    files = []
    for vt in sorted(vts):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(str(library_dir / f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise ScanShiftError(f"expected one {group} {vt} typical Liberty file in {library_dir}, found {len(found)}")
            files.append(found[0])
    return files


def run_tool(command, log_path, limit, what):
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
    except FileNotFoundError:
        raise ScanShiftError(f"{what}: {command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise ScanShiftError(f"{what}: no result after {limit} s (log {log_path})")
    if result.returncode != 0:
        tail = pathlib.Path(log_path).read_text().strip().splitlines()[-10:]
        raise ScanShiftError(f"{what}: exit {result.returncode} (log {log_path})\n  " + "\n  ".join(tail))
    return time.monotonic() - started


MODULE = re.compile(r"^module\s+(\S+)\((.*?)\);(.*?)^endmodule", re.S | re.M)


def read_models(path):
    models = {}
    for match in MODULE.finditer(pathlib.Path(path).read_text()):
        body = match.group(3)
        pins = {}
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M):
            pins[name] = direction
        assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(.*?);", body, re.M))
        models[match.group(1)] = {
            "pins":       pins,
            "assigns":    assigns,
            "sequential": "always" in body,
        }
    return models


def macro_pins(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise ScanShiftError(f"{path}: no module header")
    pins = {}
    for direction, name in re.findall(r"(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
        pins[name] = direction
    return match.group(1), pins


EXPRESSION = re.compile(r"\s*(~|&|\||\^|\(|\)|1'h[01]|1'b[01]|[A-Za-z_\\][^\s~&|^()]*)")


def evaluate(expression, values):
    tokens = EXPRESSION.findall(expression)
    if "".join(tokens) != expression.replace(" ", ""):
        return None
    position = 0

    def operand():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "~":
            value = operand()
            return None if value is None else 1 - value
        if token == "(":
            value = binary(0)
            position += 1
            return value
        if token[-2:] in ("h0", "b0"):
            return 0
        if token[-2:] in ("h1", "b1"):
            return 1
        return values.get(token)

    levels = [("|", lambda a, b: a | b), ("^", lambda a, b: a ^ b), ("&", lambda a, b: a & b)]

    def binary(level):
        nonlocal position
        if level == len(levels):
            return operand()
        mark, combine = levels[level]
        value = binary(level + 1)
        while position < len(tokens) and tokens[position] == mark:
            position += 1
            other = binary(level + 1)
            value = None if value is None or other is None else combine(value, other)
        return value

    try:
        return binary(0)
    except IndexError:
        return None


def single_input_kind(model):
    inputs  = [pin for pin, direction in model["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in model["pins"].items() if direction == "output"]
    if model["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    table = []
    for value in (0, 1):
        values = {inputs[0]: value}
        for _ in range(len(model["assigns"]) + 1):
            for target, expression in model["assigns"].items():
                if target not in values:
                    result = evaluate(expression, values)
                    if result is not None:
                        values[target] = result
        table.append(values.get(outputs[0]))
    if table == [0, 1]:
        return ("buffer", inputs[0], outputs[0])
    if table == [1, 0]:
        return ("inverter", inputs[0], outputs[0])
    return None


def build_models(netlist, output_dir):
    cells = {}
    for instance in netlist.instances:
        cells.setdefault(instance.cell, set()).update(instance.pins)

    script = output_dir / "cell_models.ys"
    liberty_models = output_dir / "cell_models_liberty.v"
    with open(script, "w") as handle:
        for path in liberty_files(cells):
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {liberty_models}\n")
    seconds = run_tool(["yosys", "-q", "-s", str(script)], output_dir / "cell_models.log", COMPILE_LIMIT, "yosys read_liberty")
    models = read_models(liberty_models)

    wrappers = []
    sources  = [liberty_models, output_dir / "cell_models_added.v"]
    for cell, pins in sorted(cells.items()):
        if cell in models:
            missing = pins - set(models[cell]["pins"])
            if missing:
                raise ScanShiftError(f"{cell} has no pin {', '.join(sorted(missing))} in Liberty")
            continue
        macro_file = MACRO_MODELS / f"{cell}.v"
        if macro_file.is_file():
            name, macro = macro_pins(macro_file)
            if name != cell:
                raise ScanShiftError(f"{macro_file} defines {name}, not {cell}")
            models[cell] = {"pins": macro, "assigns": {}, "sequential": True, "macro": True}
            sources.append(macro_file)
        elif cell.startswith("ICG") and pins <= set(CLOCK_GATE_PINS):
            models[cell] = {"pins": {"ENA": "input", "SE": "input", "CLK": "input", "GCLK": "output"},
                            "assigns": {}, "sequential": True, "clock_gate": True}
            connections = ", ".join(f".{CLOCK_GATE_PINS[pin]}({pin})" for pin in CLOCK_GATE_PINS)
            wrappers.append(f"module {cell} (input ENA, input SE, input CLK, output GCLK);\n"
                            f"scan_shift_clock_gate gate ({connections});\n"
                            f"endmodule\n")
        elif not pins:
            models[cell] = {"pins": {}, "assigns": {}, "sequential": False, "physical": True}
            wrappers.append(f"module {cell} ();\nendmodule\n")
        else:
            raise ScanShiftError(f"no simulation model for cell {cell}: not in Liberty, not a macro model in tb/models")

    (output_dir / "cell_models_added.v").write_text(
        "// Generated by scripts/scan_shift.py: clock gates and cells without pins\n\n" + "\n".join(wrappers))
    for model in models.values():
        model["kind"] = single_input_kind(model) if "assigns" in model else None
    return models, sources, seconds


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models  = models
        self.drivers = {}
        self.scan_flops = []
        self.sequential_off_chain = 0
        for name, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in port_bits(netlist, name, "input"):
                    self.drive(bit, ("port", bit))
        for target, source in netlist.assigns.items():
            self.drive(target, ("assign", source))
        for number, instance in enumerate(netlist.instances):
            model = models[instance.cell]
            for pin, net in instance.pins.items():
                if model["pins"].get(pin) != "output":
                    continue
                for bit in (net if isinstance(net, tuple) else (net,)):
                    if "'" not in bit:
                        self.drive(bit, ("cell", number, pin))
            if self.is_scan_flop(model):
                self.scan_flops.append(number)
            elif model["sequential"] and not model.get("clock_gate") and not model.get("macro"):
                self.sequential_off_chain += 1

    def drive(self, net, driver):
        if net in self.drivers:
            raise ScanShiftError(f"net {net} has more than one driver")
        self.drivers[net] = driver

    @staticmethod
    def is_scan_flop(model):
        pins = model["pins"]
        return model["sequential"] and pins.get("SI") == "input" and pins.get("SE") == "input" \
            and (pins.get("QN") == "output" or pins.get("Q") == "output")

    def driver_of(self, net):
        if "'" in net:
            raise ScanShiftError(f"tied to the constant {net}")
        if net not in self.drivers:
            raise ScanShiftError(f"net {net} has no driver")
        return self.drivers[net]

    def through_buffers(self, net, stop):
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 10000:
                raise ScanShiftError(f"loop of buffers behind net {net}")
            driver = self.driver_of(net)
            verdict = stop(net, driver)
            if verdict is not None:
                return verdict, inversions, net
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "cell":
                instance = self.netlist.instances[driver[1]]
                kind = self.models[instance.cell]["kind"]
                if kind is not None and driver[2] == kind[2] and kind[1] in instance.pins:
                    inversions += kind[0] == "inverter"
                    net = instance.pins[kind[1]]
                    continue
                raise ScanShiftError(f"net {net} is driven by {instance.cell} {instance.name}, which is no buffer or inverter")
            raise ScanShiftError(f"net {net} comes from port {driver[1]}")

    def trace_chain(self, chain, scan_in, scan_out):
        flops = []
        inverted = 0
        seen = set()
        net = scan_out

        def stop(net, driver):
            if driver[0] == "port":
                return "port"
            if driver[0] == "cell" and self.is_scan_flop(self.models[self.netlist.instances[driver[1]].cell]):
                return "flop"
            return None

        while True:
            try:
                verdict, inversions, net = self.through_buffers(net, stop)
            except ScanShiftError as error:
                where = self.netlist.instances[flops[-1]].name if flops else scan_out
                raise ScanShiftError(f"chain {chain}, traced back from {where}: {error}")
            inverted += inversions
            driver = self.drivers[net]
            if verdict == "port":
                if net != scan_in:
                    raise ScanShiftError(f"chain {chain} starts at {net}, not at {scan_in}")
                break
            number = driver[1]
            instance = self.netlist.instances[number]
            if number in seen:
                raise ScanShiftError(f"chain {chain} loops at {instance.name}")
            seen.add(number)
            flops.append(number)
            inverted += driver[2] == "QN"
            if "SI" not in instance.pins or isinstance(instance.pins["SI"], tuple):
                raise ScanShiftError(f"chain {chain}: {instance.name} has no scan input net")
            net = instance.pins["SI"]
        flops.reverse()
        return flops, inverted % 2

    def clock_of(self, net, memo):
        path = []
        while net not in memo:
            path.append(net)
            if len(path) > 10000:
                raise ScanShiftError(f"loop in the clock network behind {path[0]}")
            driver = self.driver_of(net)
            if driver[0] == "port":
                memo[net] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            model = self.models[instance.cell]
            if model.get("clock_gate") and "CLK" in instance.pins:
                net = instance.pins["CLK"]
            elif model["kind"] is not None and driver[2] == model["kind"][2] and model["kind"][1] in instance.pins:
                net = instance.pins[model["kind"][1]]
            else:
                raise ScanShiftError(f"clock net {path[0]} passes through {instance.cell} {instance.name}")
        for step in path:
            memo[step] = memo[net]
        return memo[net]

    def check_scan_enable(self, number, memo):
        instance = self.netlist.instances[number]
        net = instance.pins.get("SE")
        if net is None or isinstance(net, tuple):
            raise ScanShiftError(f"scan flop {instance.name} has no scan enable net")
        if net not in memo:
            verdict, inversions, _ = self.through_buffers(net, lambda n, d: d[1] if d[0] == "port" else None)
            memo[net] = (verdict, inversions % 2)
        port, inverted = memo[net]
        if port != SCAN_ENABLE or inverted:
            state = "inverted " if inverted else ""
            raise ScanShiftError(f"scan flop {instance.name} takes its scan enable from {state}{port}")


def expected_lengths(core_flops, register_flops, chains):
    core_chains = chains - 1
    lengths = [(chain + 1) * core_flops // core_chains - chain * core_flops // core_chains
               for chain in range(core_chains)]
    return lengths + [register_flops]


def read_chains_report(path):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s", line)
        if not match:
            raise ScanShiftError(f"{path}: cannot read line '{line}'")
        counts[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return counts


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def broken_copy(netlist, chains, chain, output_dir):
    # The scan inputs of the middle flops of two neighbouring chains trade
    # places. Both chains keep toggling, so only the length and order check
    # can find the fault.
    other = (chain + 1) % len(chains)
    first  = netlist.instances[chains[chain][len(chains[chain]) // 2]]
    second = netlist.instances[chains[other][len(chains[other]) // 2]]
    (first_start, first_end)   = first.spans["SI"]
    (second_start, second_end) = second.spans["SI"]
    text = netlist.text
    first_net  = text[first_start:first_end]
    second_net = text[second_start:second_end]
    edits = sorted([(first_start, first_end, second_net + " "), (second_start, second_end, first_net + " ")])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    path = output_dir / "kinneret_lbt_broken.v"
    path.write_text("".join(pieces))
    return path, f"scan inputs of {first.name} (chain {chain}) and {second.name} (chain {other}) swapped"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist_path, sources, stimulus, output_dir):
    cycles = len(stimulus)
    stimulus_path = output_dir / "stimulus.mem"
    response_path = output_dir / "response.txt"
    stimulus_path.write_text("".join("".join(str(bits[c]) for c in reversed(range(len(bits)))) + "\n"
                                     for bits in stimulus))
    if response_path.exists():
        response_path.unlink()

    image = output_dir / "scan_shift.vvp"
    command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(image), str(BENCH)]
    command += [str(source) for source in sources] + [str(netlist_path)]
    compile_seconds = run_tool(command, output_dir / "compile.log", COMPILE_LIMIT, "iverilog")

    command = ["vvp", "-n", str(image), f"+cycles={cycles}",
               f"+stimulus={stimulus_path}", f"+response={response_path}"]
    run_seconds = run_tool(command, output_dir / "simulate.log", RUN_LIMIT, "vvp")
    if f"scan_shift_tb: {cycles} cycles done" not in (output_dir / "simulate.log").read_text():
        raise ScanShiftError(f"simulation ended early (log {output_dir / 'simulate.log'})")

    lines = response_path.read_text().split()
    if len(lines) != cycles or any(len(line) != len(stimulus[0]) for line in lines):
        raise ScanShiftError(f"{response_path}: expected {cycles} lines of {len(stimulus[0])} bits")
    response = [[line[len(line) - 1 - c] for c in range(len(line))] for line in lines]
    return response, compile_seconds, run_seconds


def compare(stimulus, response, chain, length, inverted):
    mismatches = 0
    unknown    = 0
    first_bad  = None
    values     = set()
    for cycle in range(length, len(response)):
        got = response[cycle][chain]
        want = str(stimulus[cycle - length][chain] ^ inverted)
        if got not in "01":
            unknown += 1
        elif got != want:
            mismatches += 1
        else:
            values.add(got)
            continue
        if first_bad is None:
            first_bad = cycle
    return len(response) - length, mismatches, unknown, first_bad, values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments, report):
    started = time.monotonic()
    output_dir = pathlib.Path(arguments.output)
    output_dir.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanShiftError(f"{tool} is not on PATH")
    if not BENCH.is_file():
        raise ScanShiftError(f"bench {BENCH} is missing")

    netlist = Netlist(arguments.netlist)
    if netlist.module != TOP:
        raise ScanShiftError(f"{arguments.netlist} holds module {netlist.module}, not {TOP}")
    report(f"netlist         {arguments.netlist}")
    report(f"instances       {len(netlist.instances)}")

    models, sources, model_seconds = build_models(netlist, output_dir)
    design = Design(netlist, models)
    scan_in  = port_bits(netlist, "scan_in", "input")
    scan_out = port_bits(netlist, "scan_out", "output")
    if len(scan_in) != len(scan_out) or len(scan_in) < 2:
        raise ScanShiftError(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    chain_count = len(scan_in)

    # Clock domains and scan enables
    clock_memo  = {}
    enable_memo = {}
    domains = {}
    for number in design.scan_flops:
        instance = netlist.instances[number]
        net = instance.pins.get("CLK")
        if net is None or isinstance(net, tuple):
            raise ScanShiftError(f"scan flop {instance.name} has no clock net")
        domains[number] = design.clock_of(net, clock_memo)
        design.check_scan_enable(number, enable_memo)
    core_flops     = sum(1 for clock in domains.values() if clock == CORE_CLOCK)
    register_flops = sum(1 for clock in domains.values() if clock == REGISTER_CLOCK)
    if core_flops + register_flops != len(domains):
        others = sorted({clock for clock in domains.values()} - {CORE_CLOCK, REGISTER_CLOCK})
        raise ScanShiftError(f"scan flops clocked from {', '.join(others)}")
    expected = expected_lengths(core_flops, register_flops, chain_count)
    report(f"scan flops      {len(design.scan_flops)} ({core_flops} on {CORE_CLOCK}, {register_flops} on {REGISTER_CLOCK}), "
           f"{design.sequential_off_chain} other sequential cells")

    # Chains
    chains    = []
    polarity  = []
    on_chains = set()
    failures  = []
    for chain in range(chain_count):
        flops, inverted = design.trace_chain(chain, scan_in[chain], scan_out[chain])
        chains.append(flops)
        polarity.append(inverted)
        clock = REGISTER_CLOCK if chain == chain_count - 1 else CORE_CLOCK
        strays = [netlist.instances[n].name for n in flops if domains[n] != clock]
        if strays:
            failures.append(f"chain {chain}: {len(strays)} flops not on {clock}, first {strays[0]}")
        shared = on_chains.intersection(flops)
        if shared:
            failures.append(f"chain {chain}: {len(shared)} flops also on an earlier chain")
        on_chains.update(flops)
    total = sum(len(flops) for flops in chains)
    if total != len(design.scan_flops) or len(on_chains) != len(design.scan_flops):
        failures.append(f"chains hold {total} flops, the netlist has {len(design.scan_flops)} scan flops")

    listed = read_chains_report(arguments.chains_report) if arguments.chains_report else None
    if listed is not None:
        for chain in range(chain_count):
            clock = REGISTER_CLOCK if chain == chain_count - 1 else CORE_CLOCK
            if listed.get(chain) != (clock, len(chains[chain])):
                failures.append(f"chain {chain}: {arguments.chains_report} lists {listed.get(chain)}, "
                                f"traced ({clock}, {len(chains[chain])})")
        if len(listed) != chain_count:
            failures.append(f"{arguments.chains_report} lists {len(listed)} chains")

    simulated = pathlib.Path(arguments.netlist)
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < chain_count:
            raise ScanShiftError(f"--break-chain {arguments.break_chain}: chains are 0 to {chain_count - 1}")
        simulated, change = broken_copy(netlist, chains, arguments.break_chain, output_dir)
        report(f"broken copy     {simulated}: {change}")

    # Shift
    longest = max(len(flops) for flops in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
    response, compile_seconds, run_seconds = simulate(simulated, sources, stimulus, output_dir)

    report("")
    report(f"{'chain':<6} {'clock':<9} {'flops':>6} {'expected':>9} {'polarity':>9} {'cycles':>7} "
           f"{'mismatches':>11} {'unknown':>8}  first bad cycle")
    for chain, flops in enumerate(chains):
        length = len(flops)
        compared, mismatches, unknown, first_bad, values = compare(stimulus, response, chain, length, polarity[chain])
        clock = REGISTER_CLOCK if chain == chain_count - 1 else CORE_CLOCK
        report(f"{chain:<6} {clock:<9} {length:>6} {expected[chain]:>9} "
               f"{'inverted' if polarity[chain] else 'true':>9} {compared:>7} {mismatches:>11} {unknown:>8}  "
               f"{'-' if first_bad is None else first_bad}")
        driven = {stimulus[cycle][chain] for cycle in range(compared)}
        if length != expected[chain]:
            failures.append(f"chain {chain}: {length} flops, the stitching rule gives {expected[chain]}")
        if compared < length + 64:
            failures.append(f"chain {chain}: only {compared} cycles compared")
        if mismatches or unknown:
            failures.append(f"chain {chain}: {mismatches} mismatches and {unknown} unknown values "
                            f"from cycle {first_bad}")
        if len(values) != 2 or len(driven) != 2:
            failures.append(f"chain {chain}: scan output or input did not toggle")
    report(f"{'total':<6} {'':<9} {total:>6} {sum(expected):>9}")
    report("")
    report(f"shift clock     10 ns on {CORE_CLOCK} and {REGISTER_CLOCK}, {cycles} cycles, seed {arguments.seed}")
    report(f"chains report   {arguments.chains_report or 'not given, lengths checked against the stitching rule only'}")
    report(f"run time        models {model_seconds:.0f} s, compile {compile_seconds:.0f} s, "
           f"simulation {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts them in Icarus Verilog.")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?", default="build/scan_shift")
    parser.add_argument("--chains-report", help="scan_chains.rpt of the same build, compared chain by chain")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="simulate a copy in which chain N and the next chain trade the scan inputs "
                             "of their middle flops; the run must fail")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    try:
        failures = run(arguments, report)
    except ScanShiftError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{type(error).__name__}: {error}"]
    report("")
    for failure in failures:
        report(f"error: {failure}")
    report("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    try:
        pathlib.Path(arguments.output).mkdir(parents=True, exist_ok=True)
        (pathlib.Path(arguments.output) / "scan_shift.rpt").write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"error: cannot write the report: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
