#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net with fewer ones or zeros than this is never matched by its signature alone.
SKEW = 32

FLOP_DATA_PINS = ("D", "RESET_B", "SET_B")
PHYSICAL = re.compile(r"__(fill|tap|decap|diode|fakediode|tapvpwrvgnd)")


# LIBERTY
def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = block(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end() - 1)
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        kind = "comb"
        if re.search(r'\bff\s*\(', body):
            kind = "flop"
        elif "clock_gating_integrated_cell" in body or re.search(r'\blatch\s*\(', body):
            kind = "state"
        cells[name] = (kind, pins)
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", function, "eval")
    return names, code


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def canonical(token):
    # The layout database keeps the brackets of an escaped name escaped, apart from a bus bit's.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.ports = {}     # name: (direction, width)
        self.widths = {}    # bus name: (msb, lsb)
        self.instances = {}  # name: (master, {pin: [nets]})
        self.assigns = []
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        for statement in statements:
            head = statement[0]
            if head == "module":
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif head == "assign":
                equal = statement.index("=")
                left = self.expression(statement[1:equal])
                right = self.expression(statement[equal + 1:-1])
                self.assigns.extend(zip(left, right))
            elif head != "endmodule":
                self.instance(statement)

    def declaration(self, statement):
        kind = statement[0]
        index = 1
        msb = lsb = None
        if statement[index] == "[":
            msb, lsb = int(statement[index + 1]), int(statement[index + 3])
            index += 5
        for token in statement[index:-1]:
            if token == ",":
                continue
            name = canonical(token)
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = (kind, msb, lsb)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens):
        tokens = [t for t in tokens]
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    result.extend(self.expression(part))
                    part = []
                else:
                    part.append(token)
            result.extend(self.expression(part))
            return result
        if re.match(r"\d+'", tokens[0]):
            width, value = tokens[0].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = canonical(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if len(tokens) == 4:
                return [f"{name}[{tokens[2]}]"]
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return self.bits(name)

    def instance(self, statement):
        master = statement[0]
        name = canonical(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(statement[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)


def register_key(name):
    return name.split("$")[0]


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Signatures of every net of a netlist, from random leaves named so that both netlists share them."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.flops = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if PHYSICAL.search(master):
                continue
            if master not in cells:
                kind = "macro"
            else:
                kind = cells[master][0]
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.driver[net] = (name, pin_bit, kind)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            if kind == "flop":
                self.flops[register_key(name)] = name
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right, "assign")
        self.values = {}

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master][1].get(pin, ("", None))[0]
        return "output" if re.match(r"dout", pin) else "input"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            self.values[net] = MASK if net.endswith("1") else 0
            return None
        if net not in self.driver:
            if net in self.netlist.ports or net.split("[")[0] in self.netlist.ports:
                self.values[net] = leaf_value("port:" + net)
            else:
                self.values[net] = 0  # an undriven net reads 0, as in sign-off
            return None
        name, pin, kind = self.driver[net]
        if kind == "assign":
            if pin in self.values:
                self.values[net] = self.values[pin]
                return None
            return [pin]
        master, pins = self.netlist.instances[name]
        if kind == "flop":
            value = leaf_value("reg:" + register_key(name))
            self.values[net] = value if pin == "Q" else ~value & MASK
            return None
        if kind in ("macro", "state"):
            self.values[net] = leaf_value(f"pin:{name}/{pin}")
            return None
        function = self.cells[master][1][pin][1]
        if function is None:
            self.values[net] = leaf_value(f"pin:{name}/{pin}")
            return None
        names, code = compiled(function)
        inputs = {}
        missing = []
        for input_pin in names:
            input_net = pins[input_pin][0]
            if input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                missing.append(input_net)
        if missing:
            return missing
        inputs["MASK"] = MASK
        self.values[net] = eval(code, {}, inputs)
        return None

    def flop_pin(self, name, pin):
        master, pins = self.netlist.instances[name]
        return pins[pin][0] if pin in pins else None


_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def skewed(value):
    ones = bin(value).count("1")
    return ones < SKEW or ones > PATTERNS - SKEW


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    layout = Simulation(Netlist(args.layout), cells)
    new = Simulation(Netlist(args.new), cells)
    report = open(args.report, "w")

    # CHANGED AND NEW REGISTERS
    changed, added, problems = [], [], []
    for key, name in sorted(new.flops.items()):
        if key not in layout.flops:
            added.append(key)
            continue
        old_name = layout.flops[key]
        for pin in FLOP_DATA_PINS:
            new_net = new.flop_pin(name, pin)
            old_net = layout.flop_pin(old_name, pin)
            if (new_net is None) != (old_net is None):
                problems.append(f"{key}: pin {pin} only in one netlist")
            elif new_net is not None and new.value(new_net) != layout.value(old_net):
                changed.append((key, pin))
    for key in layout.flops:
        if key not in new.flops:
            problems.append(f"{key}: only the layout has this register")

    # OTHER SINKS
    # Outputs, macro inputs and clock-gate enables must keep their values, since only registers are rebuilt.
    for port, (direction, msb, lsb) in new.netlist.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        for bit in new.netlist.bits(port):
            if bit in layout.driver or bit in new.driver:
                if new.value(bit) != layout.value(bit):
                    problems.append(f"output {bit} changes")
    for name, (master, pins) in new.netlist.instances.items():
        kind = cells[master][0] if master in cells else "macro"
        if kind not in ("macro", "state") or PHYSICAL.search(master):
            continue
        if name not in layout.netlist.instances:
            problems.append(f"{name}: only the new netlist has this {kind}")
            continue
        old_pins = layout.netlist.instances[name][1]
        for pin, nets in pins.items():
            if new.direction(master, pin) == "output" or pin in ("CLK", "clk0", "clk1", "SCE"):
                continue
            for net, old_net in zip(nets, old_pins.get(pin, [])):
                if new.value(net) != layout.value(old_net):
                    problems.append(f"{name}/{pin} changes")

    # LAYOUT NETS BY SIGNATURE
    by_value = {}
    port_bits = [bit for port, (direction, msb, lsb) in layout.netlist.ports.items() if direction == "input"
                 for bit in layout.netlist.bits(port)]
    for net in list(layout.driver) + port_bits:
        value = layout.value(net)
        if not skewed(value):
            by_value.setdefault(value, []).append(net)

    # CONES
    new_flop_names = {new.flops[key] for key in added}
    cone_cells = {}
    boundary = {}
    constants = set()
    internal = {}
    sinks = [(new.flops[key], pin) for key, pin in changed]
    for key in added:
        for pin in FLOP_DATA_PINS:
            if new.flop_pin(new.flops[key], pin) is not None:
                sinks.append((new.flops[key], pin))
    work = [new.flop_pin(name, pin) for name, pin in sinks]
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            constants.add(net)
            continue
        driver = new.driver.get(net)
        if driver and driver[2] == "flop" and driver[0] in new_flop_names:
            internal[net] = f"Q of {driver[0]}"
            continue
        value = new.value(net)
        if value in by_value:
            boundary[net] = by_value[value]
            continue
        if driver is None:
            problems.append(f"net {net} has no driver and no match in the layout")
            continue
        name, pin, kind = driver
        if kind == "assign":
            work.append(pin)
            internal[net] = f"assign {pin}"
            continue
        if kind != "comb":
            problems.append(f"net {net} comes from {kind} {name} with no match in the layout")
            continue
        cone_cells[name] = new.netlist.instances[name]
        master, pins = cone_cells[name]
        for input_pin, nets in pins.items():
            if new.direction(master, input_pin) == "input":
                work.append(nets[0])

    # NAMES IN THE LAYOUT
    names = {}
    for index, net in enumerate(sorted(n for n in seen if n not in boundary and n not in constants)):
        names[net] = f"{args.prefix}net_{index}"
    for net, how in internal.items():
        if how.startswith("Q of "):
            names[net] = net  # a new register's output keeps its name

    def layout_net(net):
        if net in constants:
            return "const:" + net[-1]
        if net in boundary:
            return "match:" + net
        return names[net]

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by scripts/eco_cones.py\n")
        tcl.write("set eco_changed {\n")
        for key, pin in changed:
            tcl.write(f"  {{{layout.flops[key]}}} {pin} {{{layout_net(new.flop_pin(new.flops[key], pin))}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_added {\n")
        clocks = set()
        for key in added:
            name = new.flops[key]
            master, pins = new.netlist.instances[name]
            connections = []
            for pin, nets in pins.items():
                if pin == "CLK":
                    continue
                connections += [pin, nets[0] if new.direction(master, pin) == "output" else layout_net(nets[0])]
            clocks.add(pins["CLK"][0])
            tcl.write(f"  {{{{{name}}} {master} {tcl_list(connections)} {{{pins['CLK'][0]}}}}}\n")
        tcl.write("}\n")
        # the registers that share each new register's clock net in the new netlist
        tcl.write("set eco_clock_peers {\n")
        for clock in sorted(clocks):
            peers = [layout.flops[register_key(load)] for load, load_pin in new.loads.get(clock, [])
                     if load_pin == "CLK" and register_key(load) in layout.flops]
            tcl.write(f"  {{{clock}}} {tcl_list(peers)}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n")
        for index, (name, (master, pins)) in enumerate(sorted(cone_cells.items())):
            connections = []
            for pin, nets in pins.items():
                connections += [pin, layout_net(nets[0])]
            tcl.write(f"  {{{args.prefix}{index} {master} {tcl_list(connections)}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_assigns {\n")
        for net, how in internal.items():
            if how.startswith("assign "):
                tcl.write(f"  {{{layout_net(net)}}} {{{layout_net(how[7:])}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_matches {\n")
        for net, candidates in sorted(boundary.items()):
            tcl.write(f"  {{match:{net}}} {tcl_list(candidates[:200])}\n")
        tcl.write("}\n")

    print(f"registers compared: {len(new.flops)}, changed: {len(changed)} pins, new: {len(added)}", file=report)
    for key, pin in changed:
        print(f"  changed {key} {pin}", file=report)
    for key in added:
        print(f"  new {key}", file=report)
    print(f"cone cells: {len(cone_cells)}, nets matched in the layout: {len(boundary)}, "
          f"constants: {len(constants)}", file=report)
    for problem in problems:
        print(f"problem: {problem}", file=report)
    report.close()
    sys.stdout.write(open(args.report).read())
    if problems:
        print(f"eco cones: {len(problems)} problems", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
