#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Abstract, netlists and Liberty held to the ports
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

failures = 0


def check(item, passed, measured, limit):
    global failures
    if not passed:
        failures += 1
    print(f"check_views: {'PASS' if passed else 'FAIL'} {item:<24} {measured:<56} limit {limit}")


def info(text):
    print(f"check_views: info {text}")


def dbu(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:g}"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_tech_layers(path):
    """Routing and cut layers bottom up, and the routing layers among them."""
    layers = []
    routing = set()
    name = None
    with open(path) as tech:
        for line in tech:
            words = line.split()
            if line.startswith("LAYER ") and name is None:
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT") and name not in layers:
                    layers.append(name)
                if words[1] == "ROUTING":
                    routing.add(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return layers, routing


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}, "header": ""}
    pin = None
    port_layer = None
    in_obs = False
    with open(path) as lef:
        text = lef.read()
    macro["header"] = text.split("\n", 1)[0]
    for statement in re.sub(r"#[^\n]*", "", text).replace(";", " ;\n").splitlines():
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            port_layer = words[1]
        elif keyword == "RECT":
            box = tuple(dbu(value) for value in words[1:5])
            if in_obs:
                macro["obstructions"].setdefault(port_layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((port_layer, box))
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
        elif keyword == "END" and in_obs:
            in_obs = False
    return macro


def read_def_blockages(path):
    """Hard placement blockages and layer blockages, in LEF database units."""
    placement = []
    layers = []
    scale = None
    in_blockages = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = 1000 / int(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:1] == ["-"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[-1])]
                if "RECT" not in words or len(numbers) != 4 or scale is None:
                    raise SystemExit(f"check_views: unparsed DEF blockage: {line.strip()}")
                box = tuple(round(value * scale) for value in numbers)
                if words[1] == "PLACEMENT" and "+" not in words:
                    placement.append(box)
                elif words[1] == "LAYER":
                    layers.append((words[2], box))
    return placement, layers


DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+(\S+)", text, re.M)
    ports = {}
    for match in DECLARATION.finditer(text):
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            instances[name] = master
    return {"module": module.group(1) if module else None, "ports": ports, "instances": instances,
            "header": text.split("\n", 1)[0]}


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    pins = {}
    starts = [match for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "timing_types": set(re.findall(r"timing_type\s*:\s*(\w+)", body)),
            "clock": re.search(r"clock\s*:\s*true", body) is not None,
        }
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return {"pins": pins, "header": text.split("\n", 1)[0],
            "voltage": voltage.group(1) if voltage else "none"}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def grow(box, margin, die):
    return (max(box[0] - margin, 0), max(box[1] - margin, 0),
            min(box[2] + margin, die[0]), min(box[3] + margin, die[1]))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def layer_cells(die, boxes):
    """Cells of the grid that every box edge cuts the die into, by their centres."""
    xs = sorted({0, die[0]} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0, die[1]} | {value for box in boxes for value in (box[1], box[3])})
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            if x_high > x_low and y_high > y_low:
                yield (x_low + x_high) / 2, (y_low + y_high) / 2, (x_high - x_low) * (y_high - y_low)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def check_abstract(args, macro, ports, supply_ports):
    check("abstract_header", "generated by flow/abstract_lef.tcl from commit" in macro["header"],
          macro["header"][:56], "generator and commit on line 1")
    check("abstract_macro", macro["name"] == args.design and macro["size"] is not None,
          f"{macro['name']} size {um(macro['size'][0]) if macro['size'] else '?'} x "
          f"{um(macro['size'][1]) if macro['size'] else '?'} um", args.design)
    if macro["size"] is None:
        return
    die = macro["size"]
    layers, routing_layers = read_tech_layers(args.tech_lef)
    if args.supply_layer not in layers:
        check("supply_layer", False, f"{args.supply_layer} not in the technology", "a routing layer")
        return
    supply_index = layers.index(args.supply_layer)
    top_signal_index = layers.index(args.top_signal_layer) if args.top_signal_layer in layers else -1

    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # Pins against the netlist's ports
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    check("pin_names", not missing and not extra,
          f"{len(signal_pins)} signal pins, {len(ports)} ports, missing {missing[:3]}, extra {extra[:3]}",
          "the netlist's ports exactly")
    wrong_direction = sorted(name for name in set(ports) & set(signal_pins)
                             if signal_pins[name]["direction"] != ports[name].upper())
    check("pin_directions", not wrong_direction, f"{len(wrong_direction)} differ {wrong_direction[:3]}",
          "as in the netlist")

    # Every signal shape inside the die, touching one edge, on a signal layer
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    off_edge = []
    wrong_layer = []
    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            off_edge.append(name)
        for layer, box in pin["shapes"]:
            within = box[0] >= 0 and box[1] >= 0 and box[2] <= die[0] and box[3] <= die[1]
            touching = [edge for edge, on in (("west", box[0] == 0), ("east", box[2] == die[0]),
                                              ("south", box[1] == 0), ("north", box[3] == die[1])) if on]
            if not within or not touching:
                off_edge.append(name)
            else:
                edges[touching[0]] += 1
            if layer not in layers or layers.index(layer) > top_signal_index:
                wrong_layer.append(f"{name}:{layer}")
    check("pins_on_edge", not off_edge,
          f"{len(off_edge)} off the edge {off_edge[:3]}, " + ", ".join(f"{edge} {count}" for edge, count in edges.items()),
          "every shape inside the die and on an edge")
    check("pin_layers", not wrong_layer, f"{len(wrong_layer)} above {args.top_signal_layer} {wrong_layer[:3]}",
          f"signals on {args.top_signal_layer} or below")

    # Supplies on the strap layer alone
    uses = {name: pin["use"] for name, pin in supply_pins.items()}
    supply_layers = {layer for pin in supply_pins.values() for layer, _ in pin["shapes"]}
    shapes = sum(len(pin["shapes"]) for pin in supply_pins.values())
    check("supply_pins", uses == {"VDD": "POWER", "VSS": "GROUND"} and supply_layers == {args.supply_layer}
          and set(supply_ports) == set(uses),
          f"{uses}, {shapes} shapes on {sorted(supply_layers)}, physical netlist {supply_ports}",
          f"VDD and VSS on {args.supply_layer}")

    # Monitor keep-out from the routed design's blockages
    placement, layer_blockages = read_def_blockages(args.def_file)
    keepout = placement[0] if len(placement) == 1 else None
    blocked = sorted(layer for layer, box in layer_blockages if box == keepout)
    expected = args.keepout_layers.split()
    expected_routing = sorted(layer for layer in expected if layer in routing_layers)
    check("keepout_square", keepout is not None and blocked == expected_routing,
          f"{len(placement)} placement blockages" + (f", {' '.join(um(value) for value in keepout)} um"
          f" blocked on {' '.join(blocked)}" if keepout else ""),
          f"one square, blocked on {' '.join(expected_routing)}")
    if keepout is None:
        check("obstructions", False, "not checked", "a keep-out in the routed design")
        return

    # Channel and access area, the routing blockages besides the keep-out
    channel_layers = args.channel_layers.split()
    access_layers = args.access_layers.split()
    channel_routing = [layer for layer in channel_layers if layer in routing_layers]
    access_routing = [layer for layer in access_layers if layer in routing_layers and layer not in channel_layers]
    unknown = sorted(set(layer for layer in channel_layers + access_layers if layer not in layers))
    others = [(layer, box) for layer, box in layer_blockages if box != keepout]
    found = {"channel": [box for layer, box in others if layer in channel_routing],
             "access": [box for layer, box in others if layer in access_routing]}
    unexpected = [layer for layer, box in others if layer not in channel_routing + access_routing]
    text = ", ".join(f"{' '.join(routing)} {name} " + (" ".join(" ".join(um(value) for value in box)
                     for box in found[name]) or "none")
                     for name, routing in (("channel", channel_routing), ("access", access_routing)))
    text += f", others {' '.join(unexpected) or 'none'}"
    if unknown:
        text += f", unknown layers {' '.join(unknown)}"
    check("monitor_channel",
          len(channel_routing) == 1 and len(access_routing) == 1 and len(found["channel"]) == 1
          and len(found["access"]) == 1 and not unexpected and not unknown,
          text, f"one on {' '.join(channel_routing)}, one on {' '.join(access_routing)}, no other")
    areas = [(name, found[name][0], area_layers) for name, area_layers in
             (("channel", channel_layers), ("access", access_layers)) if len(found[name]) == 1]

    # Obstructions: whole layers below the supply layer less pin openings, the
    # keep-out, channel and access area on their own layers, and the supply
    # layer less its strap columns
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for index, layer in enumerate(layers[:supply_index + 1]):
        obstructions = macro["obstructions"].get(layer, [])
        pin_boxes = [box for pin in signal_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        allowed = [grow(box, dbu(args.signal_opening), die) for box in pin_boxes]
        if layer == args.supply_layer:
            for pin in supply_pins.values():
                for shape_layer, box in pin["shapes"]:
                    column = grow(box, dbu(args.supply_opening), die)
                    allowed.append((column[0], 0, column[2], die[1]))
                    pin_boxes.append(box)
        keepout_open_layer = layer in expected
        if keepout_open_layer:
            allowed.append(keepout)
        demanded = [name for name, box, area_layers in areas if layer in area_layers]
        allowed += [box for name, box, area_layers in areas if name in demanded]
        open_area = 0.0
        keepout_open = 0.0
        area_open = {name: 0.0 for name, box, area_layers in areas}
        stray = None
        covered_pin = None
        grid = obstructions + allowed + pin_boxes + [keepout] + [box for name, box, area_layers in areas]
        for x, y, area in layer_cells(die, grid):
            covered = any(inside(x, y, box) for box in obstructions)
            if covered and covered_pin is None and any(inside(x, y, box) for box in pin_boxes):
                covered_pin = (x, y)
            if not covered:
                open_area += area
                if inside(x, y, keepout):
                    keepout_open += area
                for name, box, area_layers in areas:
                    if inside(x, y, box):
                        area_open[name] += area
                if stray is None and not any(inside(x, y, box) for box in allowed):
                    stray = (x, y)
        die_area = die[0] * die[1]
        text = (f"{open_area / 1e6:.2f} um2 open ({100 * open_area / die_area:.3f}%) by {len(pin_boxes)} pin shapes, "
                f"keep-out {100 * keepout_open / keepout_area:.1f}% open")
        for name, box, area_layers in areas:
            text += f", {name} {100 * area_open[name] / ((box[2] - box[0]) * (box[3] - box[1])):.1f}%"
        if stray:
            text += f", open at {um(stray[0])} {um(stray[1])}"
        if covered_pin:
            text += f", pin covered at {um(covered_pin[0])} {um(covered_pin[1])}"
        # Elsewhere an opening in the square is a stray one, unless a supply
        # strap's column or the access area crosses it
        keepout_passed = keepout_open == keepout_area or not keepout_open_layer
        areas_passed = all(area_open[name] == (box[2] - box[0]) * (box[3] - box[1])
                           for name, box, area_layers in areas if name in demanded)
        open_names = ["pin openings"] + (["the keep-out"] if keepout_open_layer else []) + \
                     [f"the {name} area" if name == "access" else f"the {name}" for name in demanded]
        limit = "covered but for " + (f"{', '.join(open_names[:-1])} and {open_names[-1]}"
                                      if len(open_names) > 1 else open_names[0])
        check(f"obstruction_{layer}", bool(obstructions) and stray is None and covered_pin is None
              and keepout_passed and areas_passed, text, limit)
    above = [layer for layer in layers[supply_index + 1:] if layer in macro["obstructions"]]
    info(f"layers above {args.supply_layer} with obstructions: {above if above else 'none'}")


# ----------------------------------------------------------------------------
# Netlists and Liberty
# ----------------------------------------------------------------------------

def check_physical(args, netlist, physical, supply_ports):
    check("physical_header", "generated by flow/physical_netlist.tcl from commit" in physical["header"],
          physical["header"][:56], "generator and commit on line 1")
    missing_ports = sorted(set(netlist["ports"]) - set(physical["ports"]))
    supply_directions = {physical["ports"][name] for name in supply_ports}
    check("physical_ports", not missing_ports and supply_ports == ["VDD", "VSS"] and supply_directions == {"inout"},
          f"{len(physical['ports'])} ports, added {supply_ports} as {sorted(supply_directions)}, missing {missing_ports[:3]}",
          "the netlist's ports, VDD and VSS")
    lost = [name for name, master in netlist["instances"].items() if physical["instances"].get(name) != master]
    added = {name: master for name, master in physical["instances"].items() if name not in netlist["instances"]}
    patterns = args.physical_cells.split()
    not_physical = sorted({master for master in added.values()
                           if not any(fnmatch.fnmatch(master, pattern) for pattern in patterns)})
    check("physical_cells", not lost and not not_physical,
          f"{len(netlist['instances'])} cells kept, {len(lost)} lost, {len(added)} added, other masters {not_physical[:3]}",
          f"all cells, added ones {' '.join(patterns)}")
    classes = {}
    for master in added.values():
        for pattern in patterns:
            if fnmatch.fnmatch(master, pattern):
                classes[pattern] = classes.get(pattern, 0) + 1
                break
    info("physical cells " + ", ".join(f"{pattern} {count}" for pattern, count in classes.items()))


def check_liberty(path, ports, supply_ports):
    model = read_liberty(path)
    name = path.rsplit("/", 1)[-1]
    check(f"{name}_header", "generated by flow/timing_model.tcl from commit" in model["header"],
          model["header"][:56], "generator and commit on line 1")
    # write_timing_model gives the supplies as plain input pins
    pins = model["pins"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(supply_ports))
    check(f"{name}_pins", not missing and not extra,
          f"{len(pins)} pins, missing {missing[:3]}, extra {extra[:3]}", "the netlist's ports and supplies")
    constrained = [pin for pin, data in pins.items() if data["direction"] == "input"
                   and {"setup_rising", "hold_rising"} <= data["timing_types"]]
    driven = [pin for pin, data in pins.items() if data["direction"] == "output" and "rising_edge" in data["timing_types"]]
    clocks = sorted(pin for pin, data in pins.items() if data["clock"])
    outputs = [port for port, direction in ports.items() if direction == "output"]
    check(f"{name}_arcs", bool(constrained) and len(driven) == len(outputs) and clocks == ["clk_core", "clk_reg"],
          f"{len(constrained)} inputs with setup and hold, {len(driven)} of {len(outputs)} outputs, clocks {clocks}",
          "every output, both clocks")
    info(f"{name} nom_voltage {model['voltage']}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the final netlist's ports.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--physical-cells", required=True, help="masters that only the physical netlist holds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed design, for the blockages of the keep-out and channel")
    parser.add_argument("--keepout-layers", required=True, help="layers that the abstract leaves open over the keep-out")
    parser.add_argument("--channel-layers", required=True, help="layers that the abstract leaves open over the channel")
    parser.add_argument("--access-layers", required=True, help="layers that the abstract leaves open over the access area")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--signal-opening", required=True, help="widest opening beside a signal pin, um")
    parser.add_argument("--supply-opening", required=True, help="widest opening beside a supply strap, um")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    physical = read_netlist(args.physical_netlist)
    macro = read_lef(args.lef)
    ports = netlist["ports"]
    check("netlist_module", netlist["module"] == args.design and bool(ports),
          f"{netlist['module']} with {len(ports)} ports", args.design)
    supply_ports = sorted(set(physical["ports"]) - set(ports))

    check_abstract(args, macro, ports, supply_ports)
    check_physical(args, netlist, physical, supply_ports)
    for path in args.liberty:
        check_liberty(path, ports, supply_ports)

    print(f"check_views: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
