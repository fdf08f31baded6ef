import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# mode pins held at their functional value while clocks and resets are traced
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}

# crossings that are correct by design, by top module: name, pattern of "source -> destination", reason
ALLOWED = {
    "rtr_top": [
        ("slice state", r"g_fabric\[(\d)\]\.u_port\.core_reset\.stage2 -> g_fabric\[\1\]\.u_port\.running_sync\.stage1",
         "the slice reset state enters the port's core registers only through running_sync, a two-flop synchronizer"),
    ],
}

GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",),
    "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"), "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"), "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"), "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}

# storage cells after techmap: pattern, clock pin, asynchronous reset and set pins, capture pins
STORAGE = [
    (re.compile(r"\$_DFF_[NP]_$"), "C", [], ["D"]),
    (re.compile(r"\$_DFFE_[NP][NP]_$"), "C", [], ["D", "E"]),
    (re.compile(r"\$_DFF_[NP][NP][01]_$"), "C", ["R"], ["D"]),
    (re.compile(r"\$_DFFE_[NP][NP][01][NP]_$"), "C", ["R"], ["D", "E"]),
    (re.compile(r"\$_ALDFF_[NP][NP]_$"), "C", ["L"], ["D"]),
    (re.compile(r"\$_ALDFFE_[NP][NP][NP]_$"), "C", ["L"], ["D", "E"]),
    (re.compile(r"\$_DFFSR_[NP][NP][NP]_$"), "C", ["S", "R"], ["D"]),
    (re.compile(r"\$_DFFSRE_[NP][NP][NP][NP]_$"), "C", ["S", "R"], ["D", "E"]),
    (re.compile(r"\$_DLATCH_[NP]_$"), "E", [], ["D"]),
    (re.compile(r"\$_DLATCH_[NP][NP][01]_$"), "E", ["R"], ["D"]),
]


class CheckError(Exception):
    pass


def load_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as stream:
        design = json.load(stream)
    base = os.path.dirname(os.path.abspath(path))
    files = [os.path.join(base, os.path.expandvars(name)) for name in design.get("files", [])]
    if not files:
        raise CheckError(f"{path} lists no files")
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"{name} is missing")
    return design["top"], files, design.get("macros", [])


def macro_stub(name):
    # the kit's model gives the pin directions, and the macro is kept as a black box
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog",
                       name + ".v")
    if not os.path.isfile(kit):
        raise CheckError(f"{kit} is missing")
    pins = {}
    text = open(kit).read()
    module = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{kit} has no module {name}")
    for found in re.finditer(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", module.group(1), re.M):
        pins.setdefault(found.group(3), f"  {found.group(1)} {found.group(2) or ''} {found.group(3)};")
    if not pins:
        raise CheckError(f"{kit} declares no pins")
    return f"(* blackbox *)\nmodule {name}({', '.join(pins)});\n" + "\n".join(pins.values()) + "\nendmodule\n"


def netlist(top, files, macros, work, parameters=()):
    if not shutil.which("yosys"):
        raise CheckError("yosys is not on PATH")
    script = []
    for name in macros:
        stub = os.path.join(work, name + ".v")
        with open(stub, "w") as stream:
            stream.write(macro_stub(name))
        script.append(f"read_verilog -lib {stub}")
    output = os.path.join(work, "netlist.json")
    script += [
        f"read_slang --top {top} " + "".join(f"-G {value} " for value in parameters) + " ".join(files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {output}",
    ]
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        logged = ""
        if os.path.isfile(log):
            with open(log, errors="replace") as stream:
                logged = stream.read()[-4000:]
        raise CheckError(f"yosys failed (exit status {result.returncode}):\n" + result.stdout[-4000:] + logged)
    with open(output) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        raise CheckError(f"yosys wrote no module {top}")
    return modules[top]


class Graph:
    def __init__(self, module):
        self.driver = {}
        self.inputs = {}
        self.cells = []
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs[bit] = name
        self.aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.aliases.setdefault(bit, []).append(label)
        self.targets = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output" or (kind in GATES and pin == "Y") or pin == "Q":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = len(self.cells)
            self.cells.append(cell)
        self.readers = {}
        for index, cell in enumerate(self.cells):
            if cell["type"] in GATES:
                for name in GATES[cell["type"]]:
                    bit = cell["connections"][name][0]
                    if isinstance(bit, int):
                        self.readers.setdefault(bit, []).append(index)
        self.constant = self.propagate_constants()

    def assigned(self, source):
        # the names written by the process that a register cell came from
        if source not in self.targets:
            found = re.match(r"(.*):(\d+)\.\d+", source)
            names = set()
            if found and os.path.isfile(found.group(1)):
                lines = open(found.group(1)).read().splitlines()[int(found.group(2)) - 1:]
                block = [lines[0]] + [line for line in itertools.takewhile(
                    lambda line: not re.match(r"\s*(always|assign|endmodule|end\s*:|rtr_)", line), lines[1:])]
                names = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<?=", "\n".join(block)))
            self.targets[source] = names
        return self.targets[source]

    def name(self, bit, source):
        aliases = self.aliases.get(bit, [])
        written = self.assigned(source)
        local = [label for label in aliases if re.sub(r"\[\d+\]$", "", label).split(".")[-1] in written] or aliases
        if not local:
            return f"net {bit}"
        return min(local, key=lambda label: (-label.count("."), len(label), label))

    def pin(self, cell, name):
        bits = cell["connections"].get(name)
        if bits is None or len(bits) != 1:
            raise CheckError(f"cell {cell['type']} has no single pin {name}")
        return bits[0]

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, int):
            return self.constant.get(bit)
        return None

    def with_constants(self, seeds):
        # the functional constants and the given bits held, carried forward through the gates they reach
        constant = dict(self.constant)
        constant.update(seeds)
        return self.settle(constant, [index for bit in seeds for index in self.readers.get(bit, [])])

    def propagate_constants(self):
        constant = {bit: FUNCTIONAL[name] for bit, name in self.inputs.items() if name in FUNCTIONAL}
        return self.settle(constant, [index for index, cell in enumerate(self.cells) if cell["type"] in GATES])

    def settle(self, constant, work):
        # evaluates the listed gates, and again every gate that reads an output found constant
        while work:
            cell = self.cells[work.pop()]
            output = self.pin(cell, "Y")
            if output in constant:
                continue
            result = self.evaluate(cell, constant)
            if result is not None:
                constant[output] = result
                work.extend(self.readers.get(output, []))
        return constant

    @staticmethod
    def evaluate(cell, constant):
        def get(name):
            bit = cell["connections"][name][0]
            if bit in ("0", "1"):
                return int(bit)
            return constant.get(bit) if isinstance(bit, int) else None

        kind = cell["type"]
        values = [get(name) for name in GATES[kind]]
        a = values[0]
        b = values[1] if len(values) > 1 else None
        if kind == "$_BUF_":
            return a
        if kind == "$_NOT_":
            return None if a is None else 1 - a
        if kind in ("$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_"):
            if kind == "$_ANDNOT_":
                b = None if b is None else 1 - b
            if kind == "$_ORNOT_":
                b = None if b is None else 1 - b
            dominant = 0 if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_") else 1
            if a == dominant or b == dominant:
                result = dominant
            elif a is None or b is None:
                return None
            else:
                result = 1 - dominant
            return 1 - result if kind in ("$_NAND_", "$_NOR_") else result
        if kind in ("$_XOR_", "$_XNOR_"):
            if a is None or b is None:
                return None
            return (a ^ b) ^ (kind == "$_XNOR_")
        if kind in ("$_MUX_", "$_NMUX_"):
            select = values[2]
            result = None
            if select is not None:
                result = values[select]
            elif a is not None and a == b:
                result = a
            if result is None:
                return None
            return 1 - result if kind == "$_NMUX_" else result
        return None

    def fanin(self, cell):
        # the inputs that can change the gate's output in the functional mode
        if self.value(self.pin(cell, "Y")) is not None:
            return []
        if cell["type"] in ("$_MUX_", "$_NMUX_"):
            select = self.value(self.pin(cell, "S"))
            if select is not None:
                return [self.pin(cell, "B" if select else "A")]
        return [bit for bit in (self.pin(cell, name) for name in GATES[cell["type"]])
                if isinstance(bit, int) and self.value(bit) is None]


class Storage:
    def __init__(self, index, cell, clock, resets, captures, outputs):
        self.index = index
        self.cell = cell
        self.clock = clock
        self.resets = resets
        self.captures = captures
        self.outputs = outputs


def storage_of(graph):
    found = []
    for index, cell in enumerate(graph.cells):
        kind = cell["type"]
        if kind in GATES:
            continue
        if not kind.startswith("$"):
            # a black box macro: its clocks are the pins named CLK, every other input is captured on them
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"cell of type {kind} has no pin directions")
            clocks = [bits[0] for pin, bits in cell["connections"].items() if pin.endswith("CLK") and len(bits) == 1
                      and directions[pin] == "input"]
            captures = [bit for pin, bits in cell["connections"].items() if directions[pin] == "input"
                        and not pin.endswith("CLK") for bit in bits if isinstance(bit, int)]
            outputs = [bit for pin, bits in cell["connections"].items() if directions[pin] == "output"
                       for bit in bits if isinstance(bit, int)]
            if not clocks:
                raise CheckError(f"macro {kind} has no clock pin")
            found.append(Storage(index, cell, clocks, [], captures, outputs))
            continue
        for pattern, clock, resets, captures in STORAGE:
            if pattern.match(kind):
                reset_bits = [graph.pin(cell, pin) for pin in resets]
                capture_bits = [graph.pin(cell, pin) for pin in captures]
                if kind.startswith("$_ALDFF"):
                    # an asynchronous load is a reset only when it loads a constant
                    if graph.value(graph.pin(cell, "AD")) is None:
                        raise CheckError(f"{graph.name(graph.pin(cell, 'Q'), '')} loads data asynchronously")
                found.append(Storage(index, cell, [graph.pin(cell, clock)], reset_bits, capture_bits,
                                     [graph.pin(cell, "Q")]))
                break
        else:
            raise CheckError(f"cell type {kind} is not understood")
    return found


def active_level(cell, pin):
    # the level at which an asynchronous reset, set or load pin acts, from the cell type's polarity letters
    kind = cell["type"]
    if pin not in cell["connections"] or not kind.startswith("$_"):
        return None
    letters = kind.split("_")[2]
    position = {"S": 1, "L": 1, "R": 2 if kind.startswith("$_DFFSR") else 1}[pin]
    return 0 if letters[position] == "N" else 1


# walk back through gates, collecting what leaf gives at inputs and storage outputs
def trace(graph, starts, leaf):
    result = set()
    seen = set()
    stack = [bit for bit in starts if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen or graph.value(bit) is not None:
            continue
        seen.add(bit)
        driver = graph.driver.get(bit)
        if driver is not None and graph.cells[driver]["type"] in GATES:
            stack.extend(graph.fanin(graph.cells[driver]))
        else:
            result |= leaf(bit)
    return result


def analyse(module, top):
    graph = Graph(module)
    storage = storage_of(graph)
    owner = {}
    by_index = {item.index: item for item in storage}
    for item in storage:
        for bit in item.outputs:
            owner[bit] = item

    def name_of(item):
        return graph.name(item.outputs[0], item.cell.get("attributes", {}).get("src", ""))

    # clock domains: the clock pins reached through gates and dividers
    domain_memo = {}

    def domain(item):
        key = item.index
        if key in domain_memo:
            return domain_memo[key]
        domain_memo[key] = frozenset()

        def leaf(bit):
            if bit in graph.inputs:
                return {graph.inputs[bit]}
            source = owner.get(bit)
            if source is None or source.cell["type"].startswith("$_DLATCH"):
                return set()
            return set(domain(source))

        domain_memo[key] = frozenset(trace(graph, item.clock, leaf))
        return domain_memo[key]

    # reset roots: the pins and registers whose change at a clock edge can assert a reset
    edge_memo = {}

    def edge_driven(item):
        if item.index in edge_memo:
            return edge_memo[item.index]
        edge_memo[item.index] = False

        def leaf(bit):
            if bit in graph.inputs:
                return {True}
            source = owner.get(bit)
            if source is None:
                return set()
            same_reset = sorted(map(str, source.resets)) == sorted(map(str, item.resets))
            return {edge_driven(source) or not same_reset}

        edge_memo[item.index] = True in trace(graph, item.captures, leaf)
        return edge_memo[item.index]

    roots_memo = {}

    def roots(item):
        if item.index in roots_memo:
            return roots_memo[item.index]
        roots_memo[item.index] = frozenset()

        def leaf(bit):
            if bit in graph.inputs:
                return {graph.inputs[bit]}
            source = owner.get(bit)
            if source is None:
                return set()
            found = set(roots(source))
            if edge_driven(source):
                found.add(re.sub(r"\[\d+\]$", "", name_of(source)))
            return found

        roots_memo[item.index] = frozenset(trace(graph, item.resets, leaf))
        return roots_memo[item.index]

    for item in storage:
        roots(item)
        domain(item)
    for item in storage:
        if len(domain(item)) != 1:
            raise CheckError(f"{name_of(item)} has clocks {sorted(domain(item)) or 'none'}")

    # a register without a reset holds data that is not used until it is written after a reset of its whole domain,
    # so it counts as reset by the roots that every reset register of its domain shares
    shared = {}
    for item in storage:
        if item.resets:
            key = domain(item)
            shared[key] = shared.get(key, roots(item)) & roots(item)

    def held(item):
        return roots(item) if item.resets else shared.get(domain(item), frozenset())

    # sources reaching each bit, as classes of clock domain and reset roots
    classes = {}
    for item in storage:
        if item.resets and roots(item):
            for bit in item.outputs:
                classes[bit] = frozenset([(domain(item), roots(item))])

    cone_memo = {}

    def cone(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in cone_memo:
                continue
            driver = graph.driver.get(bit)
            if driver is None or graph.cells[driver]["type"] not in GATES:
                cone_memo[bit] = classes.get(bit, frozenset())
                continue
            inputs = graph.fanin(graph.cells[driver])
            if expanded:
                visiting.discard(bit)
                cone_memo[bit] = frozenset().union(*(cone_memo[source] for source in inputs))
                continue
            if bit in visiting:
                raise CheckError(f"combinational loop through {graph.name(bit, '')}")
            visiting.add(bit)
            stack.append((bit, True))
            stack.extend((source, False) for source in inputs if source not in cone_memo)
        return cone_memo[start]

    # the registers whose change at a clock edge clears a register at once: its reset pins traced back through
    # gates and through the reset pins of registers that no clock edge changes (synchronizers being cleared).
    # Each is given with the registers whose reset pins it reaches through gates alone
    direct_memo = {}

    def direct_roots(item):
        if item.index in direct_memo:
            return direct_memo[item.index]
        direct_memo[item.index] = {}
        found = {}

        def leaf(bit):
            if bit in graph.inputs:
                return {("input", graph.inputs[bit])}
            source = owner.get(bit)
            if source is None:
                return set()
            if edge_driven(source):
                return {("register", source.index)}
            for key, cleared in direct_roots(source).items():
                found.setdefault(key, set()).update(cleared)
            return set()

        for key in trace(graph, item.resets, leaf):
            found.setdefault(key, set()).add(item.index)
        direct_memo[item.index] = found
        return found

    def asserting(root, cleared):
        # the value of the root register at which a register it clears directly sees its reset pin active
        bit = by_index[root].outputs[0]
        values = []
        for value in (0, 1):
            constant = graph.with_constants({bit: value})
            for index in cleared:
                cell = by_index[index].cell
                for pin in ("R", "S", "L"):
                    level = active_level(cell, pin)
                    if level is not None and constant.get(graph.pin(cell, pin)) == level:
                        values.append(value)
                        break
                else:
                    continue
                break
        return values[0] if len(values) == 1 else None

    masking_memo = {}
    held_memo = {}
    reached_memo = {}

    def masked_by(source, item, keep):
        # a crossing is masked when, for each register whose edge can clear the source and whose reset the
        # destination does not share, the destination's next state is free of the source while that register
        # holds its asserting value: the register changed at the clock edge that starts the clear, so the
        # destination ignores the source for the whole cycle in which the clear travels
        names = []
        for (kind, key), cleared in sorted(direct_roots(source).items(), key=str):
            if kind == "input":
                if key in keep:
                    continue
                return None
            root = by_index[key]
            if roots(root) - keep:
                return None
            name = group(name_of(root))
            if name in keep:
                continue
            value = masking_memo.get(key)
            if value is None:
                value = masking_memo[key] = (asserting(key, cleared),)
            if value[0] is None:
                return None
            if (key, item.index) not in reached_memo:
                if key not in held_memo:
                    held_memo[key] = graph.with_constants({root.outputs[0]: value[0]})
                saved = graph.constant
                graph.constant = held_memo[key]
                try:
                    reached_memo[(key, item.index)] = trace(
                        graph, item.captures, lambda bit: {owner[bit].index} if bit in owner else set())
                finally:
                    graph.constant = saved
            if source.index in reached_memo[(key, item.index)]:
                return None
            names.append(name)
        return tuple(sorted(set(names))) or None

    crossings = {}
    for item in storage:
        mine = domain(item)
        keep = held(item)
        bad = set()
        for bit in item.captures:
            if isinstance(bit, int) and graph.value(bit) is None:
                for source_domain, source_roots in cone(bit):
                    if source_domain == mine and source_roots - keep:
                        bad.add(source_roots - keep)
        if not bad:
            continue
        extra = frozenset().union(*bad)

        def leaf(bit):
            source = owner.get(bit)
            if source is None or not source.resets or domain(source) != mine:
                return set()
            return {source.index} if roots(source) & extra and roots(source) - keep else set()

        for index in trace(graph, item.captures, leaf):
            source = by_index[index]
            crossings.setdefault((name_of(source), name_of(item)),
                                 (roots(source) - keep, keep, masked_by(source, item, keep)))
    return crossings


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Lists registers whose reset reaches registers it does not reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter of the top module, e.g. SLOTS=40")
    options = parser.parse_args()
    try:
        top, files, macros = load_design(options.design)
        sources = "\n".join(open(name).read() for name in files)
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\);", sources, re.S)
        for value in options.param:
            if not re.fullmatch(r"\w+=\d+", value):
                raise CheckError(f"parameter {value} is not NAME=number")
            # the reader ignores a parameter that the top does not have
            name = value.split("=")[0]
            if not header or not re.search(r"\bparameter\b[^;,)]*\b" + name + r"\s*=", header.group(1)):
                raise CheckError(f"{top} has no parameter {name}")
        with tempfile.TemporaryDirectory() as work:
            module = netlist(top, files, macros, work, options.param)
        crossings = analyse(module, top)
    except CheckError as error:
        print(f"RESET DOMAINS FAIL: {error}")
        return 1

    allowed = ALLOWED.get(top, [])
    used = set()
    allowed_sources = {}
    findings = {}
    masked = {}
    for (source, destination), (extra, keep, mask) in crossings.items():
        if mask:
            masked.setdefault(mask, set()).add(group(source))
            continue
        matched = [name for name, pattern, _ in allowed if re.fullmatch(pattern, f"{source} -> {destination}")]
        if matched:
            used.update(matched)
            for name in matched:
                allowed_sources.setdefault(name, set()).add(group(source))
            continue
        key = (group(source), tuple(sorted(extra)))
        findings.setdefault(key, set()).add((group(destination), tuple(sorted(keep))))
    for (source, extra), destinations in sorted(findings.items()):
        listed = sorted(destinations)
        print(f"{source} reset by {', '.join(extra)} reaches {plural(len(listed), 'register')} not reset by it:")
        for destination, keep in listed[:4]:
            print(f"    {destination} (reset by {', '.join(keep) or 'nothing'})")
        if len(listed) > 4:
            print(f"    and {len(listed) - 4} more")
    unused = [entry[0] for entry in allowed if entry[0] not in used]
    for name in unused:
        print(f"allowed crossing {name} matches nothing")
    if findings or unused:
        print(f"RESET DOMAINS FAIL: reset crossings from {plural(len(findings), 'register')}")
        return 1
    for name in sorted(used):
        print(f"allowed crossing {name}: {plural(len(allowed_sources[name]), 'source register')}")
    for mask, sources in sorted(masked.items()):
        print(f"masked by {', '.join(mask)}: {plural(len(sources), 'source register')}")
    print(f"RESET DOMAINS PASS: {top}{''.join(' ' + value for value in options.param)}, {plural(len(used), 'allowed crossing')}, "
          f"{plural(sum(len(sources) for sources in masked.values()), 'masked source register')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
