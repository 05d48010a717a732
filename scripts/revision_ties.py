import argparse
import os
import re
import sys
from collections import defaultdict, deque

BITS = 16
TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_cfg_decoder.g_revision[{}].u_tie"
REGISTER_NAME = "u_cfg_decoder.response_data[{}]"
CONSTANT = re.compile(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)$")


class Fault(Exception):
    pass


def read_revision(path):
    text = open(path).read()
    values = {}
    for part in ("MAJOR", "MINOR"):
        match = re.search(rf"localparam\s+logic\s*\[7:0\]\s*REVISION_{part}\s*=\s*8'd(\d+)\s*;", text)
        if not match:
            raise Fault(f"{path}: no REVISION_{part} as an 8'd value")
        values[part] = int(match.group(1))
        if values[part] > 255:
            raise Fault(f"{path}: REVISION_{part} {values[part]} is wider than 8 bits")
    return values["MAJOR"], values["MINOR"]


def read_liberty(path):
    # direction of every pin, and whether the cell holds state
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
        if match and pin is not None:
            cell["pins"][pin] = match.group(1)
            pin = None
            continue
        if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                re.match(r'\s*clock_gating_integrated_cell\s*:', line):
            cell["state"] = True
    if not cells:
        raise Fault(f"{path}: no cells")
    return cells


def tokenize(text):
    # statements as token lists, with the line each begins on
    token = re.compile(r"""
        (?P<space>\s+) |
        (?P<comment>//[^\n]*|/\*.*?\*/) |
        (?P<attribute>\(\*.*?\*\)) |
        (?P<escaped>\\\S+) |
        (?P<constant>\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+) |
        (?P<name>[A-Za-z_][\w$]*) |
        (?P<number>\d+) |
        (?P<symbol>[()\[\]{}.,;:=#])
        """, re.S | re.X)
    statements = []
    current = []
    start = 1
    line = 1
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise Fault(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if not current:
                start = line
            if kind == "escaped":
                value = value[1:].replace("\\", "")
                kind = "name"
            current.append((kind, value))
            if value == ";" or current == [("name", "endmodule")]:
                statements.append((start, current))
                current = []
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    if current:
        raise Fault(f"line {start}: statement without an end")
    return statements


class Netlist:
    def __init__(self, path, top):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.modules = []
        self.faults = []
        module = None
        for line, tokens in tokenize(open(path).read()):
            try:
                words = [value for kind, value in tokens]
                if words[0] == "module":
                    self.modules.append(words[1])
                    module = words[1]
                elif words[0] == "endmodule":
                    module = None
                elif module != top:
                    continue
                elif words[0] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declare(tokens)
                elif words[0] == "assign":
                    self.assign(tokens)
                elif tokens[0][0] == "name" and len(tokens) > 2 and tokens[1][0] == "name" and words[2] == "(":
                    self.instance(tokens)
                else:
                    raise Fault("not a declaration, assignment or instance")
            except Fault as error:
                self.faults.append(f"line {line}: {error}")
            except IndexError:
                self.faults.append(f"line {line}: statement ends early")
        if top not in self.modules:
            self.faults.append(f"no module {top}")
        for name, instance in self.instances.items():
            if instance["cell"] in self.modules:
                self.faults.append(f"instance {name} is of module {instance['cell']} of the same file, the netlist is not flat")

    def declare(self, tokens):
        words = [value for kind, value in tokens]
        direction = words[0]
        index = 1
        bits = None
        if words[index] == "[":
            bits = (int(words[index + 1]), int(words[index + 3]))
            if words[index + 2] != ":" or words[index + 4] != "]":
                raise Fault("range not read")
            index += 5
        names = words[index:-1]
        for position, name in enumerate(names):
            if position % 2 == 1:
                if name != ",":
                    raise Fault("declaration not read")
                continue
            if tokens[index + position][0] != "name":
                raise Fault("declaration not read")
            if bits is not None:
                self.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if direction in ("supply0", "supply1"):
                self.aliases[name] = "1'b" + direction[-1]

    def expression(self, tokens):
        # an expression as a list of single-bit nets, most significant first
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if value in ("{", "}", ","):
                position += 1
                continue
            if kind == "constant":
                match = CONSTANT.match(value)
                width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
                if base == "b" and len(digits) == width and set(digits) <= {"0", "1"}:
                    bits.extend("1'b" + digit for digit in digits)
                elif base in "hd" and set(digits) <= set("0123456789abcdefABCDEF"):
                    number = int(digits, 16 if base == "h" else 10)
                    bits.extend("1'b" + digit for digit in format(number, f"0{width}b")[-width:])
                else:
                    raise Fault(f"constant {value} not read")
                position += 1
                continue
            if kind != "name":
                raise Fault(f"unexpected '{value}' in a connection")
            name = value
            position += 1
            if position < len(tokens) and tokens[position][1] == "[":
                close = [value for kind, value in tokens[position:]].index("]") + position
                inner = [value for kind, value in tokens[position + 1:close]]
                position = close + 1
                if len(inner) == 1:
                    bits.append(f"{name}[{int(inner[0])}]")
                elif len(inner) == 3 and inner[1] == ":":
                    bits.extend(f"{name}[{index}]" for index in span(int(inner[0]), int(inner[2])))
                else:
                    raise Fault(f"select of {name} not read")
            elif name in self.ranges:
                bits.extend(f"{name}[{index}]" for index in span(*self.ranges[name]))
            else:
                bits.append(name)
        return bits

    def assign(self, tokens):
        words = [value for kind, value in tokens]
        equal = words.index("=")
        left = self.expression(tokens[1:equal])
        right = self.expression(tokens[equal + 1:-1])
        if len(left) != len(right):
            raise Fault("assignment of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, tokens):
        cell, name = tokens[0][1], tokens[1][1]
        if name in self.instances:
            raise Fault(f"instance {name} given twice")
        body = tokens[3:-2]
        if tokens[-2][1] != ")":
            raise Fault(f"instance {name} not closed")
        pins = {}
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                raise Fault(f"instance {name} has a connection by position")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(body[position + 3:end])
            position = end + 1
        self.instances[name] = {"cell": cell, "pins": pins}


def span(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def check(netlist, cells, revision):
    faults = []
    lines = []
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown = set()

    # drivers and loads of every net
    for name, instance in netlist.instances.items():
        library = cells.get(instance["cell"])
        if library is None and instance["cell"].startswith("sky130_fd_sc_hd__"):
            unknown.add(instance["cell"])
        for pin, bits in instance["pins"].items():
            if library is None:
                direction = "macro"
            else:
                direction = library["pins"].get(pin)
                if direction is None:
                    faults.append(f"instance {name}: {instance['cell']} has no pin {pin}")
                    continue
            for bit in bits:
                net = resolve(netlist.aliases, bit)
                if direction in ("output", "inout", "macro"):
                    drivers[net].append((name, pin))
                if direction in ("input", "inout", "macro"):
                    loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        bits = [f"{port}[{index}]" for index in span(*netlist.ranges[port])] if port in netlist.ranges else [port]
        for bit in bits:
            net = resolve(netlist.aliases, bit)
            if direction in ("input", "inout"):
                drivers[net].append(("port", port))
            if direction in ("output", "inout"):
                loads[net].append(("port", port))
    for cell in sorted(unknown):
        faults.append(f"cell {cell} is not in the library")

    # the read data register of each bit, by its instance name or its output net
    registers = {}
    for name, instance in netlist.instances.items():
        library = cells.get(instance["cell"])
        if library is None or not library["state"]:
            continue
        outputs = {resolve(netlist.aliases, bit) for bit in instance["pins"].get("Q", [])}
        for bit in range(BITS):
            register = REGISTER_NAME.format(bit)
            if re.fullmatch(re.escape(register) + r"(\$.*)?", name) or register in outputs:
                registers.setdefault(bit, set()).add(name)

    ties = {}
    for bit in range(BITS):
        tie = TIE_NAME.format(bit)
        if tie not in netlist.instances:
            faults.append(f"bit {bit}: no instance {tie}")
            continue
        cell = netlist.instances[tie]["cell"]
        if cell != TIE_CELL:
            faults.append(f"bit {bit}: {tie} is a {cell}, not a {TIE_CELL}")
            continue
        ties[bit] = tie

    # tie outputs
    expected = (revision[0] << 8) | revision[1]
    nets = {}
    for bit, tie in ties.items():
        used, unused = ("HI", "LO") if expected >> bit & 1 else ("LO", "HI")
        pins = netlist.instances[tie]["pins"]
        bits = pins.get(used, [])
        if len(bits) != 1:
            faults.append(f"bit {bit}: {used} of {tie} is not connected")
            continue
        net = resolve(netlist.aliases, bits[0])
        nets[bit] = net
        others = [driver for driver in drivers[net] if driver != (tie, used)]
        if others:
            names = ", ".join(f"{name}/{pin}" for name, pin in others[:3])
            faults.append(f"bit {bit}: net {net} on {used} of {tie} has other drivers: {names}")
        if not loads[net]:
            faults.append(f"bit {bit}: net {net} on {used} of {tie} has no load")
        for other_bits in pins.get(unused, []):
            other = resolve(netlist.aliases, other_bits)
            if loads[other]:
                faults.append(f"bit {bit}: {unused} of {tie} drives loads on net {other}, the bit reads {1 - (expected >> bit & 1)}")
    for bit, net in nets.items():
        for other_bit, other_net in nets.items():
            if other_bit != bit and other_net == net:
                faults.append(f"bit {bit}: net {net} is also the net of bit {other_bit}")

    # forward trace through combinational cells
    for bit, net in sorted(nets.items()):
        depth = {net: 0}
        queue = deque([net])
        endpoints = []
        while queue:
            current = queue.popleft()
            for name, pin in loads[current]:
                if name == "port":
                    endpoints.append((f"port {pin}", pin, depth[current]))
                    continue
                library = cells.get(netlist.instances[name]["cell"])
                if library is None or library["state"]:
                    endpoints.append((name, pin, depth[current] + 1))
                    continue
                for output, direction in library["pins"].items():
                    if direction != "output":
                        continue
                    for next_bit in netlist.instances[name]["pins"].get(output, []):
                        following = resolve(netlist.aliases, next_bit)
                        if following not in depth:
                            depth[following] = depth[current] + 1
                            queue.append(following)
        targets = registers.get(bit, set())
        if len(targets) != 1:
            faults.append(f"bit {bit}: {len(targets)} registers named {REGISTER_NAME.format(bit)}")
        reached = [endpoint for endpoint in endpoints if endpoint[0] in targets and endpoint[1] == "D"]
        for name, pin, gates in endpoints:
            if name in targets and pin == "D":
                continue
            if name in targets:
                faults.append(f"bit {bit}: net {net} reaches {name} through {pin}, not D")
            else:
                owner = [other for other, found in registers.items() if name in found]
                if owner:
                    faults.append(f"bit {bit}: net {net} also reaches {REGISTER_NAME.format(owner[0])} ({name}/{pin})")
                else:
                    faults.append(f"bit {bit}: net {net} also reaches {name}/{pin}")
        if not reached:
            faults.append(f"bit {bit}: net {net} does not reach D of {REGISTER_NAME.format(bit)}")
            continue
        gates = min(gates for name, pin, gates in reached) - 1
        used = "HI" if expected >> bit & 1 else "LO"
        lines.append(f"bit {bit:2}: {ties[bit]} {used} net {net} reaches {reached[0][0]}/D, depth {gates} gates")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Check that every revision bit of carnelian_noc keeps a tie cell of its own.")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", required=True, help="the configuration decoder's source, for the expected revision")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--top", default="carnelian_noc")
    arguments = parser.parse_args()

    faults = []
    lines = []
    revision = None
    try:
        revision = read_revision(arguments.rtl)
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top)
        faults.extend(netlist.faults)
        if not netlist.faults:
            lines, check_faults = check(netlist, cells, revision)
            faults.extend(check_faults)
    except (OSError, Fault) as error:
        faults.append(str(error))

    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"revision ties: FAIL ({len(faults)} faults)")
        return 1
    print(f"revision ties: PASS ({BITS} bits, revision {revision[0]}.{revision[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
