import argparse
import fnmatch
import os
import re
import statistics
import subprocess
import sys
import tomllib

# layers of the kit's GDS map by name: drawing, pin and label datatypes
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
GDS_ABOVE = {"TopVia2": 133, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25

# clock of each budgeted port group in the functional mode, and the pin it is defined on
PORT_CLOCKS = [
    ("fab*_rx_*", "rx_clk{port}"),
    ("fab*_tx_*", "tx_clk_fwd{port}"),
    ("loc_*", "core_clk"),
    ("apb_*", "pclk"),
]
CLOCK_PINS = {"core_clk": "core_clk", "rx_clk{port}": "fab{port}_clk_in", "pclk": "pclk"}
FORWARDED = "fab{port}_clk_out"
READER_MESSAGE = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error)( \d+)?:)")


def lef_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                rects.append((layer, *map(float, found.groups())))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    return (macro.group(1) if macro else None), (tuple(map(float, size.groups())) if size else None), pins


def liberty(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    untimed = [match.group(1) for match in re.finditer(
        r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*[^;]+;\s*\}', text)]
    # clock to output: the first value of every rising_edge cell_rise table
    delays = []
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", text, re.S):
        delays.append(float(arc.group(2).split(",")[0]))
    return (cell.group(1) if cell else None), pins, delays, untimed


def netlist_ports(path, top):
    text = open(path).read()
    body = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        return None
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))
    return ports


def port_bits(ports):
    bits = set()
    for _, width, name in ports:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


def check_gds(path, macro, size, pins, allow_empty):
    import klayout.db as kdb

    problems = []
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        return [f"{path}: top cells {tops}, expected {macro}"]
    top = layout.top_cell()
    scale = round(1 / layout.dbu)
    die = kdb.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
    if not top.bbox().inside(die):
        problems.append(f"{path}: extent {top.dbbox()} outside the LEF outline {size[0]} by {size[1]}")

    # cells that the stream-out left without their layout
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
    if empty:
        problems.append(f"{path}: {len(empty)} empty cells, first {', '.join(sorted(empty)[:5])}")

    def index(number, datatype):
        return layout.find_layer(number, datatype)

    def drawn_anywhere(number, datatype):
        layer = index(number, datatype)
        return layer is not None and not top.begin_shapes_rec(layer).at_end()

    for name, number in GDS_LAYERS.items():
        if not drawn_anywhere(number, DRAWING):
            problems.append(f"{path}: nothing drawn on {name}")

    # the chip's layers stay empty, and the supply layer holds the supply pins only
    for name, number in GDS_ABOVE.items():
        for info in layout.layer_infos():
            if info.layer == number and drawn_anywhere(info.layer, info.datatype):
                problems.append(f"{path}: shapes on {name} ({info.layer}/{info.datatype})")
    supply = kdb.Region()
    for use, rects in pins.values():
        for layer, x1, y1, x2, y2 in rects:
            if use in ("POWER", "GROUND") and layer == "TopMetal1":
                supply.insert(kdb.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    layer = index(GDS_LAYERS["TopMetal1"], DRAWING)
    outside = (kdb.Region(top.begin_shapes_rec(layer)) if layer is not None else kdb.Region()) - supply
    if not outside.is_empty():
        problems.append(f"{path}: {outside.count()} TopMetal1 shapes outside the supply pins, within {outside.bbox()}")

    # every pin drawn and labelled at the top where the LEF has it
    shapes = {}
    labels = {}
    for name, number in GDS_LAYERS.items():
        layer = index(number, PIN)
        shapes[name] = kdb.Region(top.shapes(layer)) if layer is not None else kdb.Region()
        layer = index(number, LABEL)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels[shape.text.string] = name
    missing = []
    for name, (use, rects) in pins.items():
        layer, x1, y1, x2, y2 = rects[0]
        box = kdb.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
        if layer not in shapes or shapes[layer].interacting(kdb.Region(box)).is_empty():
            missing.append(name)
    if missing:
        problems.append(f"{path}: {len(missing)} pins without a pin shape, first {', '.join(sorted(missing)[:5])}")
    unlabelled = [name for name, (use, rects) in pins.items() if labels.get(name) != rects[0][0]]
    if unlabelled:
        problems.append(f"{path}: {len(unlabelled)} pins without a label on their layer, first {', '.join(sorted(unlabelled)[:5])}")
    if not problems:
        print(f"gds: {path}: top cell {macro}, {layout.cells()} cells, {len(labels)} pin labels, "
              f"TopMetal1 within the supply pins, nothing on TopVia2 or TopMetal2")
    return problems


def run_tool(command, environment, log, timeout):
    print(f"run: {' '.join(command)} (log {log})")
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except OSError as error:
            return 127, [], [f"{command[0]} did not start: {error}"]
        except subprocess.TimeoutExpired:
            return 124, [], [f"{command[0]} stopped after {timeout} s"]
    lines = open(log, errors="replace").read().splitlines()
    messages = [line for line in lines if READER_MESSAGE.match(line)]
    return status, lines, messages


def first_failure(lines, messages):
    found = [line for line in lines if line.startswith(("FAIL", "Error"))] + messages
    return found[0] if found else "no verdict"


def budgets(limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    timing = limits.get("timing", {})
    clocks = {}
    for clock in timing.get("clock", []):
        if "func" in clock.get("modes", ["func"]):
            clocks[clock["name"]] = (clock["period_ns"], clock["uncertainty_ns"])
    ports = []
    for entry in timing.get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry:
                ports.append((entry["name"], key.split("_")[0], *entry[key]))
    return clocks, ports


def clock_of(pattern, port_name):
    for group, clock in PORT_CLOCKS:
        if group == pattern:
            found = re.match(r"fab(\d+)_", port_name)
            return clock.format(port=found.group(1) if found else "")
    return None


def session_lines(lines):
    ports = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "port":
            continue
        name, direction = fields[1], fields[2]
        values = {}
        for start in (3, 10):
            path_delay = fields[start]
            slack, arrival, clock, kind, clock_name, launch = fields[start + 1:start + 7]
            values[path_delay] = None if slack == "none" else (
                float(slack), float(arrival), float(clock), kind, clock_name, float(launch))
        ports[name] = (direction, values)
    return ports


def compare_corner(args, corner, spef, model_lib, clocks, port_budgets, work):
    problems = []
    process = corner.split("_")[0]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    stdcell = os.path.join(platform, f"sg13g2_stdcell_{corner}.lib")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    macros = []
    for macro in args.macro:
        views = sorted(name for name in os.listdir(sram_dir) if name.startswith(f"{macro}_{process}_") and name.endswith(".lib"))
        if not views:
            return [f"{corner}: no {process} Liberty for {macro}"]
        macros.append(os.path.join(sram_dir, views[0]))

    # flat: the netlist with its parasitics and the mode's own constraints
    patterns = " ".join(f"{{{pattern}}} - {direction} 0 0" for pattern, direction, *_ in port_budgets)
    flat_log = os.path.join(work, f"flat_{corner}.log")
    status, lines, messages = run_tool(
        ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/check_model.tcl"],
        {"MODEL_SESSION": "flat", "MODEL_LIBERTY": " ".join([stdcell, *macros]), "MODEL_NETLIST": args.netlist,
         "MODEL_TOP": args.top, "MODEL_SPEF": spef, "MODEL_SDC": args.sdc, "MODEL_PORTS": patterns},
        flat_log, args.timeout)
    if status != 0 or not any(line.startswith("model: flat session") for line in lines):
        return [f"{corner}: flat timing failed (status {status}, {first_failure(lines, messages)}, {flat_log})"]
    if messages:
        problems.append(f"{corner}: flat timing read {len(messages)} warnings or errors, first: {messages[0]} ({flat_log})")
    flat = session_lines(lines)

    # model: the Liberty model in a wrapper, with the budgets as port delays at the clock pins
    wrapper = os.path.join(work, "wrapper.v")
    ports = netlist_ports(args.netlist, args.top)
    with open(wrapper, "w") as stream:
        stream.write(f"module {args.top}_chip ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            stream.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        stream.write(f"  {args.top} block ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")
    model_clocks = []
    for name, pin in CLOCK_PINS.items():
        for port in (range(6) if "{port}" in name else [None]):
            clock = name.format(port=port)
            limit = next((value for key, value in clocks.items() if fnmatch.fnmatchcase(clock, key)), None)
            if limit is None:
                return [f"{corner}: no clock limit for {clock}"]
            period, (hold, setup) = limit
            model_clocks += [clock, pin.format(port=port), period, setup, hold]
    model_ports = []
    forwarded = set()
    for pattern, direction, minimum, maximum in port_budgets:
        if pattern == "fab*_tx_*":
            # arrivals only, from the rising edge of core_clk; the budget is applied with the flat clock's edges below
            model_ports += [pattern, "core_clk", direction, 0, 0]
            forwarded.add(FORWARDED.replace("{port}", "*"))
        else:
            for port in (range(6) if pattern.startswith("fab*") else [None]):
                clock = clock_of(pattern, f"fab{port}_" if port is not None else "")
                model_ports += [pattern.replace("*", str(port), 1) if port is not None else pattern, clock, direction,
                                minimum, maximum]
    for pattern in forwarded:
        model_ports += [pattern, "core_clk", "output", 0, 0]
    model_log = os.path.join(work, f"model_{corner}.log")
    status, lines, messages = run_tool(
        ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/check_model.tcl"],
        {"MODEL_SESSION": "model", "MODEL_LIBERTY": " ".join([stdcell, model_lib]), "MODEL_NETLIST": wrapper,
         "MODEL_TOP": f"{args.top}_chip", "MODEL_CLOCKS": " ".join(map(str, model_clocks)),
         "MODEL_PORTS": " ".join(f"{{{value}}}" if isinstance(value, str) else str(value) for value in model_ports)},
        model_log, args.timeout)
    if status != 0 or not any(line.startswith("model: model session") for line in lines):
        return problems + [f"{corner}: model timing failed (status {status}, {first_failure(lines, messages)}, {model_log})"]
    if messages:
        problems.append(f"{corner}: model timing read {len(messages)} warnings or errors, first: {messages[0]} ({model_log})")
    model = session_lines(lines)

    # model slack against flat slack, port by port
    for pattern, direction, *_ in port_budgets:
        for path_delay, check in (("max", "setup"), ("min", "hold")):
            compared = []
            bounded = 0
            for name, (port_direction, values) in sorted(flat.items()):
                if port_direction != direction or not fnmatch.fnmatchcase(name, pattern):
                    continue
                flat_value = values[path_delay]
                if flat_value is None:
                    continue
                if flat_value[3] == "bound":
                    bounded += 1
                    continue
                model_value = model.get(name, (None, {}))[1].get(path_delay)
                if model_value is None:
                    problems.append(f"{corner}: {name} has no {check} path in the model")
                    continue
                if pattern == "fab*_tx_*":
                    found = re.match(r"fab(\d+)_", name)
                    clock_port = model.get(FORWARDED.format(port=found.group(1)), (None, {}))[1].get(path_delay)
                    if clock_port is None:
                        problems.append(f"{corner}: {FORWARDED.format(port=found.group(1))} has no arc in the model")
                        continue
                    # arrivals from the launching edge: flat hold launches on the tx_clk edge one period after
                    # the one that the model's core_clk arc follows
                    data_shift = (model_value[1] - model_value[5]) - (flat_value[1] - flat_value[5])
                    clock_shift = clock_port[1] - flat_value[2]
                    model_slack = flat_value[0] + (clock_shift - data_shift if check == "setup" else data_shift - clock_shift)
                else:
                    model_slack = model_value[0]
                compared.append((model_slack - flat_value[0], name, flat_value[0], model_slack))
            if not compared:
                if bounded == 0:
                    problems.append(f"{corner}: no {check} paths through {pattern} {direction}s")
                continue
            difference, name, flat_slack, model_slack = max(compared, key=lambda item: abs(item[0]))
            worst_flat = min(item[2] for item in compared)
            worst_model = min(item[3] for item in compared)
            note = f", {bounded} bounded by an exception and left out" if bounded else ""
            print(f"{corner} {check:5} {pattern:10} {direction:6} {len(compared):3} ports: worst flat {worst_flat:7.3f} ns, "
                  f"model {worst_model:7.3f} ns, largest difference {difference:+.3f} ns at {name}{note}")
            over = [item for item in compared if abs(item[0]) > args.margin]
            if over:
                problems.append(f"{corner}: {check} of {len(over)} {pattern} {direction}s differs by more than "
                                f"{args.margin} ns, {difference:+.3f} ns at {name} (flat {flat_slack:.3f}, model {model_slack:.3f})")
    return problems


def check_lef(args, log):
    status, lines, messages = run_tool(
        ["openroad", "-exit", "-no_init", "-threads", str(args.threads), "scripts/check_lef.tcl"],
        {"CHECK_ODB": args.odb, "CHECK_LEF": args.lef, "CHECK_TOP_LAYER": "Metal5", "CHECK_SUPPLY_LAYER": "TopMetal1"},
        log, args.timeout)
    problems = []
    verdict = [line for line in lines if line.startswith(("PASS lef", "FAIL lef"))]
    problems += [line[len("FAIL lef: "):] for line in verdict if line.startswith("FAIL")]
    if messages:
        problems.append(f"{args.lef}: OpenROAD read {len(messages)} warnings or errors, first: {messages[0]}")
    if status != 0 or not verdict or not verdict[-1].startswith("PASS"):
        problems.append(f"{args.lef}: read-back failed (status {status}, {log})")
    else:
        print(f"lef: {verdict[-1][len('PASS lef: '):]}")
    return problems


def check_pins(args, macro, lef_pins):
    problems = []
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        problems.append(f"{args.netlist}: no module {args.top}")
        ports = []
    netlist_pins = port_bits(ports)
    signal_pins = {name for name, (use, _) in lef_pins.items() if use == "SIGNAL"}
    supplies = {name for name, (use, _) in lef_pins.items() if use in ("POWER", "GROUND")}
    if netlist_pins != signal_pins:
        problems.append(f"{args.netlist}: LEF signal pins not in the netlist: {listing(signal_pins - netlist_pins)}; "
                        f"ports not in the LEF: {listing(netlist_pins - signal_pins)}")
    if not supplies:
        problems.append(f"{args.lef}: no supply pins")
    shapeless = sorted(name for name, (_, rects) in lef_pins.items() if not rects)
    if shapeless:
        problems.append(f"{args.lef}: pins without a shape: {listing(shapeless)}")

    # every model has exactly the netlist's ports and the supplies
    means = []
    for path in args.lib:
        cell, lib_pins, delays, untimed = liberty(path)
        if cell is None:
            problems.append(f"{path}: no cell group")
            means.append(None)
            continue
        if cell != macro:
            problems.append(f"{path}: cell {cell}, LEF macro {macro}")
        if lib_pins - supplies != netlist_pins:
            problems.append(f"{path}: ports missing from the model: {listing(netlist_pins - lib_pins)}; "
                            f"model pins not in the netlist: {listing(lib_pins - supplies - netlist_pins)}")
        unexpected = [pin for pin in untimed if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.untimed)]
        if unexpected:
            problems.append(f"{path}: outputs without an arc: {listing(unexpected)}")
        if not delays:
            problems.append(f"{path}: no clock to output arc")
            means.append(None)
            continue
        means.append(statistics.mean(delays))
        print(f"liberty: {path}: {len(lib_pins)} pins, {len(delays)} clock to output arcs, mean {means[-1]:.3f} ns")

    # a model written with other corners loaded takes the slow delays
    if None not in means and not means[0] > means[1] > means[2]:
        problems.append("clock to output does not fall from slow to typical to fast: "
                        + ", ".join(f"{mean:.3f}" for mean in means))
    return problems


def listing(names, most=5):
    names = sorted(names)
    if not names:
        return "none"
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtr_top")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--corners", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--spef", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--margin", type=float, required=True, help="largest slack difference, model against flat (ns)")
    parser.add_argument("--untimed", action="append", default=[], help="pattern of outputs that may have no arc")
    parser.add_argument("--allow-empty", default="^$", help="cells that may be empty in the GDS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    return parser.parse_args(argv)


def main(argv=None):
    args = arguments(argv)
    os.makedirs(args.work, exist_ok=True)

    views = [args.gds, args.lef, args.odb, args.netlist, args.sdc, args.limits, *args.spef, *args.lib]
    missing = [path for path in views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            print(f"FAIL views: {path} is missing or empty")
        return 1

    macro, size, lef_pins = lef_macro(args.lef)
    if not macro or not size or not lef_pins:
        print(f"FAIL views: {args.lef}: no macro, size or pins")
        return 1

    # GDS in KLayout
    problems = []
    try:
        problems += check_gds(args.gds, macro, size, lef_pins, args.allow_empty)
    except Exception as error:
        problems.append(f"{args.gds}: KLayout stopped: {error!r}")

    # LEF in OpenROAD, against the final layout
    problems += check_lef(args, os.path.join(args.work, "lef.log"))

    # pins of the netlist, the LEF and the models
    problems += check_pins(args, macro, lef_pins)

    # each model against flat timing of the netlist and its parasitics
    try:
        clocks, port_budgets = budgets(args.limits)
        if not port_budgets:
            problems.append(f"{args.limits}: no port budgets of the functional mode")
    except Exception as error:
        problems.append(f"{args.limits}: not read: {error!r}")
        port_budgets = []
    for corner, spef, lib in zip(args.corners, args.spef, args.lib) if port_budgets else []:
        try:
            problems += compare_corner(args, corner, spef, lib, clocks, port_budgets, args.work)
        except Exception as error:
            problems.append(f"{corner}: timing comparison stopped: {error!r}")

    for problem in problems:
        print(f"FAIL views: {problem}")
    if problems:
        return 1
    print(f"PASS views: GDS, LEF, netlist and parasitics read back; the three models within {args.margin} ns of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
