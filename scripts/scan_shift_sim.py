#!/usr/bin/env python3
import argparse
import array
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import result

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs="+", required=True, metavar="TOP CHAINS SDC NETLIST",
                    help="a design, its chain count, its shift SDC and its netlists, top module first")
parser.add_argument("--work", required=True)
parser.add_argument("--extra", type=int, default=200)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--result")
options = parser.parse_args()


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def count(value):
    return "{:,}".format(value)


modules = {}


# connectivity of one module, with assigns joined
class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.pins = {}
        for master, instance, pins in module.instances:
            for pin, net in netlist.pin_bits(module, pins):
                net = self.find(net)
                self.pins[(instance, pin)] = net
                self.loads.setdefault(net, []).append((master, instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


connectivity = {}


def nets_of(module_name):
    if module_name not in connectivity:
        connectivity[module_name] = Nets(modules[module_name])
    return connectivity[module_name]


buffer_masters = re.compile(r"^(BUF|HB)")
inverter_masters = re.compile(r"^INV")
and_masters = re.compile(r"^AND2")
scan_flop = re.compile(r"^SDFH")
plain_flop = re.compile(r"^(DFF|DHL|DLL|ASYNC)")


def enable_nets(module_name):
    nets = nets_of(module_name)
    found = set()
    queue = [nets.find("scan_en")]
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for master, instance, pin in nets.loads.get(net, []):
            if buffer_masters.match(master) and pin == "A":
                queue.append(nets.pins[(instance, "Y")])
    return found


# A segment runs from scan_in[index] to scan_out[index] of one module: its
# flops in order, its inversions, and the last flop.
segments = {}


def segment(module_name, index):
    key = (module_name, index)
    if key in segments:
        return segments[key]
    module = modules[module_name]
    nets = nets_of(module_name)
    enables = enable_nets(module_name)
    net = nets.find("scan_in[%d]" % index)
    high, low = module.widths.get("scan_out", (0, 0))
    out_ports = {nets.find("scan_out[%d]" % bit): bit for bit in range(min(high, low), max(high, low) + 1)}
    flops = []
    inversions = 0
    where = "scan_in[%d]" % index
    for step in range(10 ** 7):
        ends = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_ports:
                ends.append(("port", out_ports[current], inverted))
            for master, instance, pin in nets.loads.get(current, []):
                if buffer_masters.match(master) and pin == "A":
                    queue.append((nets.pins[(instance, "Y")], inverted))
                elif inverter_masters.match(master) and pin == "A":
                    queue.append((nets.pins[(instance, "Y")], inverted ^ 1))
                elif scan_flop.match(master) and pin == "SI":
                    ends.append(("flop", instance, inverted))
                elif and_masters.match(master) and pin in ("A", "B"):
                    other = nets.pins.get((instance, "B" if pin == "A" else "A"))
                    if other in enables:
                        queue.append((nets.pins[(instance, "Y")], inverted))
                elif master in modules and pin.startswith("scan_in["):
                    ends.append(("block", (master, instance, int(pin[8:-1])), inverted))
        if len(ends) != 1:
            kinds = ", ".join("%s %s" % (kind, item if kind != "block" else item[1]) for kind, item, _ in ends)
            raise netlist.NetlistError("%s scan_in[%d] %s after %s" % (
                module_name, index, "breaks" if not ends else "forks to " + kinds, where))
        kind, item, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            if item != index:
                raise netlist.NetlistError("%s chain %d ends at scan_out[%d]" % (module_name, index, item))
            break
        if kind == "flop":
            flops.append(item)
            inversions += 1
            net = nets.pins.get((item, "QN"))
            where = item
        else:
            master, instance, bit = item
            inner = segment(master, bit)
            flops.extend("%s/%s" % (instance, flop) for flop in inner[0])
            inversions += inner[1]
            net = nets.pins.get((instance, "scan_out[%d]" % bit))
            where = "%s scan_out[%d]" % (instance, bit)
        if net is None:
            raise netlist.NetlistError("%s: %s drives no net" % (module_name, where))
    segments[key] = (flops, inversions)
    return segments[key]


def all_flops(module_name, prefix=""):
    scan, plain = [], []
    for master, instance, pins in modules[module_name].instances:
        if scan_flop.match(master):
            scan.append(prefix + instance)
        elif plain_flop.match(master):
            plain.append(prefix + instance)
        elif master in modules:
            inner_scan, inner_plain = all_flops(master, prefix + instance + "/")
            scan.extend(inner_scan)
            plain.extend(inner_plain)
    return scan, plain


# cycle models of the cells, from the Verilog that Yosys writes from the
# kit's Liberty and from the clock gate models of cell_models
class Function:
    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.assigns = {}
        self.registers = []
        self.gate = False

    @property
    def pins(self):
        return self.inputs + self.outputs


expression_token = re.compile(r"\s*(1'[bh][01]|[A-Za-z_][A-Za-z0-9_]*|[~&|^()])")


def parse_expression(text, master):
    words = expression_token.findall(text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise cell_models.ModelError("%s: expression not read: %s" % (master, text))
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def operand():
        word = take()
        if word == "~":
            return ("not", operand())
        if word == "(":
            inner = either()
            if take() != ")":
                raise cell_models.ModelError("%s: unbalanced expression: %s" % (master, text))
            return inner
        if word.startswith("1'"):
            return ("constant", int(word[-1]))
        return ("name", word)

    def binary(operator, lower):
        def parse():
            left = lower()
            while peek() == operator:
                take()
                left = ({"&": "and", "^": "xor", "|": "or"}[operator], left, lower())
            return left
        return parse

    either = binary("|", binary("^", binary("&", operand)))
    tree = either()
    if peek() is not None:
        raise cell_models.ModelError("%s: expression not read: %s" % (master, text))
    return tree


def read_functions(work_files, wanted):
    functions = {}
    cells_file, gate_file = work_files[0], work_files[1]
    with open(cells_file) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name = match.group(1)
        if name not in wanted:
            continue
        inputs, outputs = [], []
        statements = [" ".join(part.split()) for part in match.group(3).split(";")]
        for statement in statements:
            declared = re.match(r"^(input|output) (\w+)$", statement)
            if declared:
                (inputs if declared.group(1) == "input" else outputs).append(declared.group(2))
        function = Function(name, inputs, outputs)
        for statement in statements:
            if not statement or re.match(r"^(input|output|wire|reg) \w+$", statement):
                continue
            assign = re.match(r"^assign (\w+) = (.+)$", statement)
            edge = re.match(r"^always @\(posedge (\w+)\) (\w+) <= (\w+)$", statement)
            if assign:
                function.assigns[assign.group(1)] = parse_expression(assign.group(2), name)
            elif edge:
                function.registers.append((edge.group(2), edge.group(1), edge.group(3)))
            else:
                raise cell_models.ModelError("%s: no cycle model for \"%s\"" % (name, statement))
        functions[name] = function
    with open(gate_file) as handle:
        for name, pins in re.findall(r"^module (\w+) \((\w+, \w+, \w+, \w+)\);", handle.read(), re.M):
            if name in wanted:
                clock, enable, test, out = pins.split(", ")
                function = Function(name, [clock, enable, test], [out])
                function.gate = True
                functions[name] = function
    return functions


def write_functions(path, functions):
    """C++ of every function: logic, and for registers their inputs and outputs."""
    lines = ["static const int function_count = %d;" % len(functions)]
    lines.append("static const int pin_counts[] = {%s};" % ", ".join(str(len(function.pins)) for function in functions))
    lines.append("static const int state_counts[] = {%s};" % ", ".join(
        str(1 if function.gate else len(function.registers)) for function in functions))

    def code(tree, names):
        kind = tree[0]
        if kind == "constant":
            return "value(%d)" % tree[1]
        if kind == "name":
            if tree[1] not in names:
                raise cell_models.ModelError("%s is read before it is written" % tree[1])
            return names[tree[1]]
        if kind == "not":
            return "NOT(%s)" % code(tree[1], names)
        return "%s(%s, %s)" % (kind.upper(), code(tree[1], names), code(tree[2], names))

    def support(tree):
        if tree[0] == "name":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(support(part) for part in tree[1:]))

    def body(function, names, wanted_names):
        statements = []
        needed = set()
        stack = list(wanted_names)
        while stack:
            name = stack.pop()
            if name in needed or name not in function.assigns:
                continue
            needed.add(name)
            stack.extend(support(function.assigns[name]))
        pending = sorted(needed)
        while pending:
            ready = [name for name in pending if support(function.assigns[name]) <= set(names)]
            if not ready:
                raise cell_models.ModelError("%s: %s not formed from %s" % (
                    function.name, ", ".join(pending), ", ".join(sorted(names))))
            for name in ready:
                local = "w_%s" % name
                statements.append("      const value %s = %s;" % (local, code(function.assigns[name], names)))
                names[name] = local
                pending.remove(name)
        return statements

    logic, inputs, outputs = [], [], []
    for index, function in enumerate(functions):
        pins = {name: "v[p[%d]]" % position for position, name in enumerate(function.pins)}
        if function.gate:
            clock, enable, test = function.inputs
            logic.append("    case %d: {" % index)
            logic.append("      const value clock = v[p[0]], open = OR(v[p[1]], v[p[2]]);")
            logic.append("      if (clock == 0) s[0] = open;")
            logic.append("      else if (clock == 2 && s[0] != open) s[0] = 2;")
            logic.append("      v[p[3]] = AND(clock, s[0]);")
            logic.append("      break;")
            logic.append("    }")
            continue
        output_pins = {name: "v[p[%d]]" % (len(function.inputs) + position) for position, name in enumerate(function.outputs)}
        if not function.registers:
            names = {name: pins[name] for name in function.inputs}
            logic.append("    case %d: {" % index)
            logic.extend(body(function, names, function.outputs))
            for name in function.outputs:
                if name not in names:
                    raise cell_models.ModelError("%s: output %s has no function" % (function.name, name))
                logic.append("      %s = %s;" % (output_pins[name], names[name]))
            logic.append("      break;")
            logic.append("    }")
            continue

        # outputs from the registers alone, so that a register cuts every path
        states = {register: "s[%d]" % position for position, (register, _, _) in enumerate(function.registers)}
        names = dict(states)
        outputs.append("    case %d: {" % index)
        outputs.extend(body(function, names, function.outputs))
        for name in function.outputs:
            if name not in names:
                raise cell_models.ModelError("%s: output %s depends on an input" % (function.name, name))
            outputs.append("      %s = %s;" % (output_pins[name], names[name]))
        outputs.append("      break;")
        outputs.append("    }")
        names = dict(states)
        names.update((name, pins[name]) for name in function.inputs)
        inputs.append("    case %d: {" % index)
        wanted_names = [clock for _, clock, _ in function.registers] + [data for _, _, data in function.registers]
        inputs.extend(body(function, names, wanted_names))
        for position, (register, clock, data) in enumerate(function.registers):
            if clock not in names or data not in names:
                raise cell_models.ModelError("%s: register %s has no clock or data" % (function.name, register))
            inputs.append("      clock[%d] = %s;" % (position, names[clock]))
            inputs.append("      next[%d] = %s;" % (position, names[data]))
        inputs.append("      break;")
        inputs.append("    }")

    for name, cases, arguments in (
            ("evaluate_logic", logic, "value *s"),
            ("evaluate_inputs", inputs, "const value *s, value *clock, value *next"),
            ("evaluate_outputs", outputs, "const value *s")):
        lines.append("static inline void %s(int f, value *v, const int32_t *p, %s) {" % (name, arguments))
        lines.append("  switch (f) {")
        lines.extend(cases)
        lines.append("  }")
        lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# net numbers 0 to 3 are fixed
sink_net, unknown_net, zero_net, one_net = 0, 1, 2, 3


class Template:
    """One module's cells and blocks on local net numbers."""

    def __init__(self, name, functions, macros):
        module = modules[name]
        nets = nets_of(name)
        self.local = {}
        self.cells = []
        self.blocks = []
        self.constants = []

        def number(net):
            root = nets.find(net)
            if root not in self.local:
                self.local[root] = len(self.local)
            return self.local[root]

        # SRAM macros are left out, so their outputs stay unknown. In shift
        # they reach only D pins and clock gate enables, which scan_en overrides.
        for master, instance, pins in module.instances:
            if master in modules:
                bits = [(pin, number(net)) for pin, net in netlist.pin_bits(module, pins)]
                self.blocks.append((master, instance, bits))
            elif master in functions:
                function = functions[master]
                numbers = []
                for pin in function.pins:
                    net = nets.pins.get((instance, pin))
                    numbers.append(number(net) if net is not None else None)
                extra = set(pins) - set(function.pins)
                if extra:
                    raise netlist.NetlistError("%s (%s) has no pin %s" % (instance, master, ", ".join(sorted(extra))))
                self.cells.append((master, instance, numbers))
            elif pins and master not in macros:
                raise netlist.NetlistError("no model of %s (%s)" % (master, instance))
        for value, name in ((0, "1'b0"), (1, "1'b1")):
            if nets.find(name) in self.local:
                self.constants.append((self.local[nets.find(name)], value))
        if len(set(local for local, _ in self.constants)) != len(self.constants):
            raise netlist.NetlistError("%s ties a net to both constants" % name)

        self.ports = {}
        for port in module.ports:
            if port in module.widths:
                high, low = module.widths[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (port, bit)] = number("%s[%d]" % (port, bit))
            else:
                self.ports[port] = number(port)


class Design:
    """The flattened netlist of one level, on global net numbers."""

    def __init__(self, top, functions, macros):
        self.parent = list(range(4))
        self.cells = []
        templates = {}

        def template(name):
            if name not in templates:
                templates[name] = Template(name, functions, macros)
            return templates[name]

        def place(name, prefix):
            model = template(name)
            base = len(self.parent)
            self.parent.extend(range(base, base + len(model.local)))
            for local, value in model.constants:
                self.join(base + local, one_net if value else zero_net)
            for master, instance, numbers in model.cells:
                self.cells.append((master, prefix + instance, [None if local is None else base + local for local in numbers]))
            for master, instance, bits in model.blocks:
                inner = template(master)
                inner_base = place(master, prefix + instance + "/")
                for pin, local in bits:
                    if pin not in inner.ports:
                        raise netlist.NetlistError("%s%s (%s) has no port %s" % (prefix, instance, master, pin))
                    self.join(inner_base + inner.ports[pin], base + local)
            return base

        base = place(top, "")
        self.ports = {name: self.find(base + local) for name, local in template(top).ports.items()}
        if self.find(zero_net) == self.find(one_net):
            raise netlist.NetlistError("%s ties the two constants together" % top)

        # one number for each joined net, with the fixed ones kept
        numbers = {}
        for fixed in (sink_net, unknown_net, zero_net, one_net):
            numbers[self.find(fixed)] = fixed
        for net in range(len(self.parent)):
            root = self.find(net)
            if root not in numbers:
                numbers[root] = len(numbers)
        self.net_count = len(numbers)
        self.ports = {name: numbers[net] for name, net in self.ports.items()}
        self.cells = [(master, name, [numbers[self.find(net)] if net is not None else None for net in nets])
                      for master, name, nets in self.cells]
        self.parent = None

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second < 4:
                first, second = second, first
            self.parent[second] = first


def shift_clocks(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    clocks = re.findall(r"^\s*create_clock\s+(.*)$", text, re.M)
    ports, periods = [], set()
    for line in clocks:
        port = re.search(r"\[get_ports\s+\{?(\w+)\}?\]", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if not port or not period or "-waveform" in line:
            fail("%s: clock not read: %s" % (path, line))
        ports.append(port.group(1))
        periods.add(float(period.group(1)))
    if not ports:
        fail("%s defines no clock" % path)
    if len(periods) != 1:
        fail("%s: the shift clocks do not share one period" % path)
    if not re.search(r"set_case_analysis\s+1\s+\[get_ports\s+scan_en\]", text):
        fail("%s does not hold scan_en high" % path)
    return ports, periods.pop()


parsed = {}


def read_level(top, paths):
    modules.clear()
    connectivity.clear()
    segments.clear()
    names = set()
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
        if path not in parsed:
            try:
                parsed[path] = netlist.parse(path)
            except (netlist.NetlistError, ValueError, IndexError, KeyError) as error:
                fail("%s not read: %s" % (path, error))
        for name, module in parsed[path].items():
            if name in names:
                fail("module %s is defined twice" % name)
            names.add(name)
            modules[name] = module
    if top not in modules:
        fail("no module %s in %s" % (top, " ".join(paths)))


def sync_pattern():
    names = set()
    for path in glob.glob("rtl/*.sv"):
        with open(path) as handle:
            names.update(re.findall(r"^\s*sync_bit\s+(\w+)\s*\(", handle.read(), re.M))
    if not names:
        fail("no sync_bit instance found in rtl/*.sv")
    return re.compile(r"(^|[/.])(%s)/first_stage\b" % "|".join(sorted(names)))


def trace(top, chain_count, faults):
    chains = []
    for index in range(chain_count):
        try:
            chains.append(segment(top, index))
        except netlist.NetlistError as error:
            faults.append("chain %d not traced: %s" % (index, error))
            chains.append(None)
    on_chain = {}
    first_stage = sync_pattern()
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops, inversions = chain
        for flop in flops:
            if flop in on_chain:
                faults.append("%s is on chains %d and %d" % (flop, on_chain[flop], index))
            on_chain[flop] = index
        if not flops:
            faults.append("chain %d holds no flop" % index)
        elif first_stage.search(flops[-1]):
            faults.append("chain %d ends on a synchroniser's first stage (%s)" % (index, flops[-1]))
    scan, plain = all_flops(top)
    missing = [flop for flop in scan if flop not in on_chain]
    if missing:
        faults.append("%d scan flops on no chain, the first %s" % (len(missing), missing[0]))
    if plain:
        faults.append("%d flops without scan, the first %s" % (len(plain), plain[0]))
    return chains, len(scan) + len(plain)


def clock_roots(design, functions, clock_ports):
    """The clock port behind every register, through buffers, inverters and clock gates."""
    driver = {}
    for master, name, nets in design.cells:
        function = functions[master]
        if function.registers:
            continue
        for pin, net in zip(function.pins, nets):
            if pin in function.outputs and net is not None:
                driver[net] = (function, nets)
    port_of = {design.ports[port]: port for port in clock_ports if port in design.ports}
    roots = {}
    for master, name, nets in design.cells:
        function = functions[master]
        if not function.registers:
            continue
        clock = function.registers[0][1]
        net = nets[function.pins.index(clock)] if clock in function.pins else None
        for depth in range(64):
            if net is None or net in port_of:
                break
            source = driver.get(net)
            if source is None:
                net = None
                break
            cell, pins = source
            if cell.gate:
                net = pins[0]
            elif len(cell.inputs) == 1:
                net = pins[0]
            else:
                net = None
        roots[name] = port_of.get(net, "?")
    return roots


def build(design, top, functions, function_index, clocks, chain_count, stimulus, path):
    """Cells in evaluation order and the stimulus, as the engine reads them."""
    driven = {}
    logic, registers = [], []
    for position, (master, name, nets) in enumerate(design.cells):
        function = functions[master]
        (registers if function.registers else logic).append(position)
        for pin, net in zip(function.pins, nets):
            if pin in function.outputs and net is not None:
                if net in driven or net < 4:
                    other = design.cells[driven[net]][1] if net in driven else "a constant"
                    raise netlist.NetlistError("%s drives a net of %s" % (name, other))
                driven[net] = position

    held = [(zero_net, 0), (one_net, 1)]
    ports = design.ports
    for port, direction in modules[top].ports.items():
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        value = 1 if port == "scan_en" else 0
        bits = [name for name in ports if name == port or name.startswith(port + "[")]
        for bit in bits:
            if ports[bit] in driven:
                raise netlist.NetlistError("input %s is driven inside the design" % bit)
            held.append((ports[bit], value))
    for clock in clocks:
        if clock not in ports:
            raise netlist.NetlistError("no clock port %s" % clock)
    scan_in, scan_out = [], []
    for index in range(chain_count):
        for name, found in (("scan_in[%d]" % index, scan_in), ("scan_out[%d]" % index, scan_out)):
            if name not in ports:
                raise netlist.NetlistError("no port %s" % name)
            found.append(ports[name])

    # levels of the logic from the registers and inputs
    waiting = {}
    readers = {}
    for position in logic:
        master, name, nets = design.cells[position]
        function = functions[master]
        count_inputs = 0
        for pin, net in zip(function.pins, nets):
            if pin in function.inputs and net in driven and not functions[design.cells[driven[net]][0]].registers:
                readers.setdefault(net, []).append(position)
                count_inputs += 1
        waiting[position] = count_inputs
    order = [position for position in logic if waiting[position] == 0]
    for position in order:
        master, name, nets = design.cells[position]
        function = functions[master]
        for pin, net in zip(function.pins, nets):
            if pin in function.outputs:
                for reader in readers.get(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        order.append(reader)
    if len(order) != len(logic):
        stuck = [design.cells[position][1] for position in logic if waiting[position] > 0]
        raise netlist.NetlistError("combinational loop through %d cells, one of them %s" % (len(stuck), stuck[0]))

    words = array.array("i", [design.net_count, len(held)])
    for net, value in held:
        words.extend((net, value))
    words.append(len(clocks))
    words.extend(ports[clock] for clock in clocks)
    words.append(chain_count)
    words.extend(scan_in)
    words.extend(scan_out)
    for group in (order, registers):
        words.append(len(group))
        for position in group:
            master, name, nets = design.cells[position]
            function = functions[master]
            words.append(function_index[master])
            for pin, net in zip(function.pins, nets):
                words.append(net if net is not None else (sink_net if pin in function.outputs else unknown_net))
    words.append(len(stimulus))
    for bits in stimulus:
        words.extend(bits)
    with open(path, "wb") as handle:
        words.tofile(handle)
    return len(order), len(registers)


def main():
    faults = []
    levels = []
    for level in options.level:
        if len(level) < 4:
            fail("--level needs a top, a chain count, a shift SDC and a netlist: %s" % " ".join(level))
        top, chains, sdc, paths = level[0], int(level[1]), level[2], level[3:]
        levels.append((top, chains, sdc, paths))

    # cell models for every master of every level
    masters = set()
    every_module = {}
    for top, chain_count, sdc, paths in levels:
        read_level(top, paths)
        every_module.update(modules)
        for module in modules.values():
            masters.update(master for master, _, pins in module.instances if pins and master not in modules)
    os.makedirs(options.work, exist_ok=True)
    try:
        files = cell_models.write(options.work, every_module)
        macros = set(os.path.basename(path)[:-3] for path in glob.glob("rtl/macro_models/*.sv"))
        functions = read_functions(files, masters - macros)
    except cell_models.ModelError as error:
        fail(str(error))
    unknown = sorted(masters - macros - set(functions))
    if unknown:
        fail("no cycle model of %s" % ", ".join(unknown))
    ordered = sorted(functions.values(), key=lambda function: function.name)
    function_index = {function.name: index for index, function in enumerate(ordered)}
    try:
        write_functions(os.path.join(options.work, "cell_functions.inc"), ordered)
    except cell_models.ModelError as error:
        fail(str(error))

    engine = os.path.join(options.work, "scan_shift_sim")
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.cpp")
    completed = subprocess.run(["g++", "-O2", "-std=c++17", "-I", options.work, "-o", engine, source],
                               capture_output=True, text=True)
    if completed.returncode != 0:
        fail("engine not built: %s" % completed.stderr.strip()[-400:])

    summaries = []
    for top, chain_count, sdc, paths in levels:
        started = time.time()
        level_faults = []
        clocks, period = shift_clocks(sdc)
        read_level(top, paths)
        chains, flop_count = trace(top, chain_count, level_faults)
        try:
            design = Design(top, functions, macros)
        except netlist.NetlistError as error:
            fail("%s not flattened: %s" % (top, error))
        roots = clock_roots(design, functions, clocks)
        block_names = set(instance for master, instance, _ in modules[top].instances if master in modules)

        for index, chain in enumerate(chains):
            if chain is None:
                continue
            flops, inversions = chain
            own = [flop for flop in flops if flop.split("/")[0] not in block_names]
            domains = [roots.get(flop, "?") for flop in flops]
            steps = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
            blocks = []
            for flop in flops:
                head = flop.split("/")[0]
                if head in block_names and (not blocks or blocks[-1] != head):
                    blocks.append(head)
            clock_counts = ", ".join("%s %s" % (count(domains.count(clock)), clock) for clock in clocks + ["?"]
                                     if domains.count(clock))
            print("%s chain %d: %s flops (%s), %s in %s%s, %d %s between clocks, %s, last %s" % (
                top, index, count(len(flops)), clock_counts, count(len(own)), top,
                ", then " + " ".join(blocks) if blocks else "", steps, "step" if steps == 1 else "steps",
                "inverting" if inversions % 2 else "not inverting", flops[-1] if flops else "-"))

        # random bits into every chain, outputs compared after each chain's length
        lengths = [len(chain[0]) if chain else 0 for chain in chains]
        cycles = max(lengths) + options.extra
        generator = random.Random(options.seed)
        stimulus = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
        level_work = os.path.join(options.work, top)
        os.makedirs(level_work, exist_ok=True)
        design_file = os.path.join(level_work, "design.bin")
        try:
            logic_count, register_count = build(design, top, functions, function_index, clocks, chain_count, stimulus, design_file)
        except netlist.NetlistError as error:
            fail("%s not built: %s" % (top, error))
        design = None
        output = os.path.join(level_work, "scan_out.txt")
        try:
            completed = subprocess.run([engine, design_file, output], capture_output=True, text=True,
                                       timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail("%s: simulation ran past %d s" % (top, options.timeout))
        with open(os.path.join(level_work, "engine.log"), "w") as handle:
            handle.write(completed.stdout + completed.stderr)
        if completed.returncode != 0 or not os.path.isfile(output):
            fail("%s: simulation stopped (exit %d): %s" % (top, completed.returncode, completed.stderr.strip()[-300:]))
        with open(output) as handle:
            sampled = handle.read().split("\n")[:-1]
        if len(sampled) != cycles or any(len(line) != chain_count or line.strip("01x") for line in sampled):
            fail("%s: simulation ended without its result (%d of %d cycles)" % (top, len(sampled), cycles))

        wrong_bits = 0
        for index, chain in enumerate(chains):
            if chain is None:
                continue
            length, inverting = lengths[index], chain[1] % 2
            checked = wrong = 0
            first = -1
            for cycle in range(length, cycles):
                checked += 1
                if sampled[cycle][index] != str(stimulus[cycle - length][index] ^ inverting):
                    if not wrong:
                        first = cycle
                    wrong += 1
            wrong_bits += wrong
            if wrong:
                level_faults.append("chain %d: %s of %s bits wrong at scan_out, the first after %s shifts" % (
                    index, count(wrong), count(checked), count(first)))
            elif checked < options.extra:
                level_faults.append("chain %d: only %d bits checked" % (index, checked))
            print("%s chain %d: %s bits checked after %s shifts, %s wrong" % (
                top, index, count(checked), count(length), count(wrong)))

        for fault in level_faults:
            print("fault: %s: %s" % (top, fault))
        traced = [length for chain, length in zip(chains, lengths) if chain]
        summary = "%s: %d of %d chains traced, %s flops (%s on chains), lengths %s to %s, %s wrong bits, " \
                  "%s cycles at %g ns on %s over %s logic cells and %s registers, %d s" % (
                      top, len(traced), chain_count, count(flop_count), count(sum(traced)),
                      count(min(traced)) if traced else "-", count(max(traced)) if traced else "-",
                      count(wrong_bits), count(cycles), period / 1000, " and ".join(clocks), count(logic_count),
                      count(register_count), time.time() - started)
        summaries.append(summary)
        faults.extend(level_faults)

    for summary in summaries:
        print(summary)
    return len(faults), not faults


result.guarded("scan_shift", 0, main, options.result)
