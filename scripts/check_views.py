#!/usr/bin/env python3
"""Checks the hand-off views of one revision against each other and against the floorplan."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = {
    "ss_100C_1v60": (1.60, 100.0),
    "tt_025C_1v80": (1.80, 25.0),
    "ff_n40C_1v95": (1.95, -40.0),
}
SLOW_TO_FAST = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# pin sides and layers of the floorplan
SIDE_LAYER = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
GRID_LAYER = "met5"
# GDS layer numbers of the sky130 metals: drawing on datatype 20, labels on 5
GDS_METAL = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# port registers: functional ports with their clock
PORT_CLOCKS = [
    (r"pc_(valid|last|data\[\d+\]|ready)$", "clk"),
    (r"det_(valid|ready|data\[\d+\])$", "clk"),
    (r"ring_(in|out)_(valid|data\[\d+\])$", "ring_clk"),
]

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
    return passed


def expected_side(port):
    if port.startswith("pc_"):
        return "west"
    if port.startswith("det_"):
        return "east"
    if port.startswith("ring_in_") or port.startswith("ring_out_"):
        return "north"
    return "south"


def port_clock(port):
    for pattern, clock in PORT_CLOCKS:
        if re.match(pattern, port):
            return clock
    return None


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|sky130_|\w+\s+\w+\s*\()", line):
                break
    return ports


def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].lower()
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
    return macro


def rect_sides(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < 1e-6:
        sides.append("west")
    if abs(x1 - width) < 1e-6:
        sides.append("east")
    if abs(y0) < 1e-6:
        sides.append("south")
    if abs(y1 - height) < 1e-6:
        sides.append("north")
    return sides


def check_lef(lef, design, ports):
    check("lef name", lef.get("name") == design and lef.get("class") == "BLOCK",
          f"MACRO {lef.get('name')} CLASS {lef.get('class')}")
    width, height = lef["size"]
    signal = {name: pin for name, pin in lef["pins"].items() if pin.get("use", "signal") == "signal"}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    check("lef ports", not missing and not extra,
          f"{len(signal)} signal pins, netlist has {len(ports)}" + (f"; missing {missing[:5]}, extra {extra[:5]}" if missing or extra else ""))
    wrong_direction = [name for name in signal if name in ports and signal[name].get("direction") != ports[name]]
    check("lef directions", not wrong_direction, f"differ on {wrong_direction[:5]}" if wrong_direction else "")
    misplaced = []
    for name, pin in sorted(signal.items()):
        side = expected_side(name)
        if len(pin["rects"]) != 1:
            misplaced.append(f"{name} has {len(pin['rects'])} shapes")
            continue
        layer, rect = pin["rects"][0]
        sides = rect_sides(rect, width, height)
        if sides != [side] or layer != SIDE_LAYER[side]:
            misplaced.append(f"{name} on {'/'.join(sides) or 'no edge'} {layer}, wanted {side} {SIDE_LAYER[side]}")
    check("lef signal pins on their edge and layer", not misplaced, "; ".join(misplaced[:5]) or
          f"{len(signal)} pins, west and east on {SIDE_LAYER['west']}, north and south on {SIDE_LAYER['north']}")
    for name, use in (("VPWR", "power"), ("VGND", "ground")):
        pin = lef["pins"].get(name)
        if not check(f"lef {name}", pin is not None and pin.get("use") == use, f"USE {pin and pin.get('use')}"):
            continue
        ends = {"west": [], "east": []}
        wrong = []
        for layer, rect in pin["rects"]:
            sides = rect_sides(rect, width, height)
            if layer != GRID_LAYER or len(sides) != 1 or sides[0] not in ends:
                wrong.append(f"{layer} {rect}")
            else:
                ends[sides[0]].append((rect[1], rect[3]))
        paired = sorted(ends["west"]) == sorted(ends["east"])
        check(f"lef {name} strap ends", not wrong and ends["west"] and paired,
              f"{len(ends['west'])} west, {len(ends['east'])} east on {GRID_LAYER}"
              + (", not in pairs" if not paired else "") + (f"; off the edges: {wrong[:3]}" if wrong else ""))
    return signal


def check_gds(path, design, lef, signal):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    check("gds top cell", top is not None and top.name == design and len(layout.top_cells()) == 1,
          f"{[cell.name for cell in layout.top_cells()][:3]}")
    box = top.dbbox()
    width, height = lef["size"]
    same_size = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and \
        abs(box.right - width) < 1e-6 and abs(box.top - height) < 1e-6
    check("gds size equals lef size", same_size, f"{box} against {width} x {height}")
    uncovered = []
    unlabelled = []
    for name, pin in sorted(list(signal.items()) + [(n, lef["pins"][n]) for n in ("VPWR", "VGND") if n in lef["pins"]]):
        for layer, rect in pin["rects"]:
            number = GDS_METAL[layer]
            area = db.DBox(*rect).to_itype(layout.dbu)
            drawing = layout.find_layer(number, 20)
            covered = drawing is not None and \
                (db.Region(db.Box(area)) - db.Region(top.begin_shapes_rec_touching(drawing, area))).is_empty()
            if not covered:
                uncovered.append(name)
            label_layer = layout.find_layer(number, 5)
            labels = [] if label_layer is None else [shape.text.string for shape in
                                                     top.shapes(label_layer).each_touching(area) if shape.is_text()]
            if name not in labels:
                unlabelled.append(name)
    check("gds pins drawn", not uncovered, f"no drawing under {sorted(set(uncovered))[:5]}" if uncovered else "")
    check("gds pins labelled", not unlabelled, f"no label on {sorted(set(unlabelled))[:5]}" if unlabelled else "")


def liberty_values(text):
    """{pin: [(related_pin, timing_type, sdf_cond, [values])]} from the cell's timing groups."""
    arcs = {}
    pin = None
    for block in re.split(r"\n\s*(?=pin\s*\(|timing\s*\(\s*\))", text):
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", block)
        if match:
            pin = match.group(1)
            continue
        if pin is None or not block.startswith("timing"):
            continue
        related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        cond = re.search(r"sdf_cond\s*:", block)
        # first entry of each delay table: least input slew and load
        values = []
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", block):
            values.append(float(re.search(r"-?[\d.]+(?:e-?\d+)?", table.group(1)).group(0)))
        arcs.setdefault(pin, []).append((related and related.group(1), kind and kind.group(1), bool(cond), values))
    return arcs


def read_back(sta, path, design):
    script = f"""read_liberty {{{path}}}
set cell [lindex [get_lib_cells */{design}] 0]
foreach pin [get_lib_pins */{design}/*] {{ puts "pin [get_name $pin] [get_property $pin direction]" }}
foreach set [$cell timing_arc_sets] {{
  set from [$set from]
  set to [$set to]
  if {{$from ne "NULL" && $to ne "NULL"}} {{ puts "arc [get_name $from] [get_name $to] [string map {{{{ }} _}} [$set role]]" }}
}}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", file.name],
                             capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    problems = [line for line in output.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    pins = {}
    arcs = set()
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["pin"] and len(words) == 3:
            pins[words[1]] = words[2]
        elif words[:1] == ["arc"] and len(words) == 4:
            arcs.add((words[1], words[2], words[3]))
    return run.returncode, problems, pins, arcs


def expand_buses(pins, ports):
    """OpenSTA lists a bus as one port; stand each bit of it in its place."""
    bits = {}
    for name, direction in pins.items():
        members = [port for port in ports if port.startswith(name + "[")]
        if members:
            for port in members:
                bits[port] = direction
        else:
            bits[name] = direction
    return bits


def check_liberty(views, design, ports, sta):
    clock_to_output = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = views / f"{design}_{corner}.lib"
        text = path.read_text()
        nominal_voltage = float(re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1))
        nominal_temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1))
        check(f"lib {corner} conditions",
              abs(nominal_voltage - voltage) < 1e-3 and abs(nominal_temperature - temperature) < 1e-3,
              f"{nominal_voltage} V, {nominal_temperature} C")
        status, problems, pins, arcs = read_back(sta, path, design)
        check(f"lib {corner} read back", status == 0 and not problems and pins,
              f"exit {status}, {len(pins)} ports" + (f"; {problems[:3]}" if problems else ""))
        bits = expand_buses(pins, ports)
        missing = sorted(set(ports) - set(bits))
        check(f"lib {corner} ports", not missing, f"{len(ports) - len(missing)} of {len(ports)}" + (f"; missing {missing[:5]}" if missing else ""))
        missing_arcs = []
        for port, direction in sorted(ports.items()):
            clock = port_clock(port)
            if clock is None:
                continue
            if direction == "input":
                for role in ("setup", "hold"):
                    if (clock, port, role) not in arcs:
                        missing_arcs.append(f"{role} {clock}->{port}")
            elif (clock, port, "Reg_Clk_to_Q") not in arcs:
                missing_arcs.append(f"clock-to-output {clock}->{port}")
        register_ports = sum(1 for port in ports if port_clock(port))
        check(f"lib {corner} port register arcs", not missing_arcs,
              f"{register_ports} ports; missing {missing_arcs[:5]}" if missing_arcs else
              f"setup and hold on every input, clock-to-output on every output of {register_ports} ports")
        values = liberty_values(text)
        clock_to_output[corner] = {}
        for port, direction in ports.items():
            clock = port_clock(port)
            if clock is None or direction != "output":
                continue
            # The model keeps its early delays in the groups with an sdf_cond, so only the others count.
            late = [max(arc[3]) for arc in values.get(port, [])
                    if arc[0] == clock and arc[1] == "rising_edge" and not arc[2] and arc[3]]
            if late:
                clock_to_output[corner][port] = max(late)

    # A fast view that was written with the slow corner loaded shows the slow clock-to-output.
    unordered = []
    for port in sorted(clock_to_output[SLOW_TO_FAST[0]]):
        delays = [clock_to_output[corner].get(port) for corner in SLOW_TO_FAST]
        if None in delays or not delays[0] > delays[1] > delays[2]:
            unordered.append(f"{port} {delays}")
    worst = {corner: max(figures.values(), default=0.0) for corner, figures in clock_to_output.items()}
    check("lib clock-to-output falls from ss to tt to ff", not unordered and clock_to_output[SLOW_TO_FAST[0]],
          "; ".join(unordered[:3]) or
          ", ".join(f"{corner} {worst[corner]:.3f} ns" for corner in SLOW_TO_FAST) + " at the worst port, least slew and load")


def check_rest(views, design, ports, core_period):
    for corner in CORNERS:
        path = views / f"{design}_{corner}.spef"
        with open(path) as spef:
            head = spef.read(400)
        check(f"spef {corner}", f'*DESIGN "{design}"' in head, path.name)
    sizes = {corner: (views / f"{design}_{corner}.spef").stat().st_size for corner in CORNERS}
    check("spef corners differ", len(set(sizes.values())) == len(sizes), f"{sizes}")
    for mode, periods, scan in (("func", {"clk": core_period, "ring_clk": 50.0}, "0"),
                                ("shift", {"clk": 40.0, "ring_clk": 40.0}, "1")):
        text = (views / f"{design}_{mode}.sdc").read_text()
        found = {name: float(period) for name, period in
                 re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)}
        case = re.search(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", text)
        check(f"sdc {mode}", found == periods and case and case.group(1) == scan,
              f"clocks {found}, scan_en {case and case.group(1)}")
    power = netlist_ports(views / f"{design}_power.v")
    plain_has_supply = bool({"VPWR", "VGND"} & set(ports))
    check("netlists", {"VPWR", "VGND"} <= set(power) and not plain_has_supply and
          set(power) - {"VPWR", "VGND"} == set(ports), f"{len(ports)} ports, with supplies {len(power)}")


def check_pin_order(views, design, lef):
    rows = []
    for line in (views / f"{design}_detector_pins.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            rows.append(words)
    listed = [row[1] for row in rows]
    east = sorted((rect[1], name) for name, pin in lef["pins"].items() if name.startswith("det_")
                  for layer, rect in pin["rects"])
    from_lef = [name for y, name in east]
    check("detector pin order matches the lef", listed == from_lef and listed,
          f"{len(listed)} pins, {listed[0]} to {listed[-1]}" if listed == from_lef and listed else
          f"file {listed[:3]}..., lef {from_lef[:3]}...")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--core-period", type=float, default=11.111)
    args = parser.parse_args()
    views, design = args.views, args.design
    try:
        ports = netlist_ports(views / f"{design}.v")
        check("netlist ports", bool(ports), f"{len(ports)} ports in {design}.v")
        lef = read_lef(views / f"{design}.lef")
        signal = check_lef(lef, design, ports)
        check_gds(views / f"{design}.gds", design, lef, signal)
        check_liberty(views, design, ports, args.sta)
        check_rest(views, design, ports, args.core_period)
        check_pin_order(views, design, lef)
    except Exception as error:
        check("views readable", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
