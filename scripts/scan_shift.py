#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write a shift-mode testbench for them."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__sdfxtp_\d+$")
CLOCK = re.compile(r"clk$")
RESET = re.compile(r"rst_n$")
MARKER = [1, 1, 1, 0, 1]
PATTERN = [0, 0, 1, 1] * 8


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            items = list(tokens(stream.read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        def peek():
            return items[position]

        def expression(module):
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression(module)
                    token = take()
                    if token == "}":
                        return bits
            if "'" in token:
                width, value = token.split("'")
                return [("const", value[1:])] * int(width)
            name = token
            if peek() == "[":
                take()
                high = int(take())
                if peek() == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take()
                return [f"{name}[{high}]"]
            return bit_names(module, name)

        while position < len(items):
            token = take()
            if token != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take()
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    while True:
                        name = take()
                        if token != "wire":
                            module.ports.append(name)
                            module.directions[name] = token
                        if width:
                            module.widths[name] = width
                        if take() == ";":
                            break
                elif token == "assign":
                    left = expression(module)
                    take()
                    right = expression(module)
                    take()
                    module.aliases += list(zip(left, right))
                else:
                    cell, name = token, take()
                    take()
                    pins = {}
                    while True:
                        token = take()
                        if token == ")":
                            break
                        if token != ".":
                            continue
                        pin = take()
                        take()
                        if peek() == ")":
                            bits = []
                        else:
                            bits = expression(module)
                        take()
                        pins[pin] = bits
                    take()
                    module.instances.append((cell, name, pins))
    return modules


def bit_names(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def pin_bits(modules, cell, pin, bits):
    """Bit index of each net of a pin, for a pin of a module that is defined."""
    if cell in modules and pin in modules[cell].widths:
        high, low = modules[cell].widths[pin]
        step = -1 if high >= low else 1
        return list(zip(range(high, low + step, step), bits))
    return list(zip([None] * len(bits), bits))


class Netlist:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in self.module.aliases:
            if isinstance(left, str) and isinstance(right, str):
                root[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in self.module.instances:
            for pin, bits in pins.items():
                for index, net in pin_bits(modules, cell, pin, bits):
                    if not isinstance(net, str):
                        continue
                    net = find(net)
                    if pin in ("X", "Y", "Q"):
                        self.outputs[(name, pin)] = net
                    elif cell in modules and modules[cell].directions.get(pin) == "output":
                        self.outputs[(name, pin, index)] = net
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin, index))
        self.port_nets = {}
        for port in self.module.ports:
            for net in bit_names(self.module, port):
                self.port_nets.setdefault(find(net), []).append(net)

    def follow(self, net):
        """Scan loads of a net, through buffers and inverters: (kind, name, index, inversions)."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_net in self.port_nets.get(net, []):
                match = re.fullmatch(r"scan_out\[(\d+)\]", port_net)
                if match:
                    found.append(("out", None, int(match.group(1)), inversions))
            for cell, name, pin, index in self.loads.get(net, []):
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", name, None, inversions))
                elif BUFFER.search(cell) and pin == "A":
                    pending.append((self.outputs.get((name, "X")), inversions))
                elif INVERTER.search(cell) and pin == "A":
                    pending.append((self.outputs.get((name, "Y")), inversions ^ 1))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("block", name, index, inversions, cell))
        return found

    def chain(self, start, inner):
        """Flops from a scan input to a scan output; inner gives the chains of instantiated blocks."""
        flops = []
        path = []
        inversions = 0
        net = start
        while True:
            found = self.follow(net)
            if len(found) != 1:
                where = flops[-1] if flops else start
                if not found:
                    return None, f"no scan load after {where}", flops, path, inversions
                names = ", ".join(str(item[1] or f"scan_out[{item[2]}]") for item in found[:4])
                return None, f"{len(found)} scan loads after {where} ({names})", flops, path, inversions
            item = found[0]
            inversions ^= item[3]
            if item[0] == "out":
                return item[2], None, flops, path, inversions
            if item[0] == "flop":
                if item[1] in flops:
                    return None, f"a loop through {item[1]}", flops, path, inversions
                flops.append(item[1])
                net = self.outputs.get((item[1], "Q"))
                if net is None:
                    return None, f"{item[1]} drives no net", flops, path, inversions
                continue
            cell, name, index = item[4], item[1], item[2]
            length, parity = inner[cell][index]
            if length is None:
                return None, f"chain {index} of {cell} is broken", flops, path, inversions
            path.append(f"{name} chain {index} ({length})")
            flops.extend([f"{name}/{position}" for position in range(length)])
            inversions ^= parity
            net = self.outputs.get((name, "scan_out", index))
            if net is None:
                return None, f"{name} scan_out[{index}] drives no net", flops, path, inversions


def trace(modules, name):
    inner = {}
    for cell in {instance[0] for instance in modules[name].instances}:
        if cell in modules and "scan_in" in modules[cell].ports:
            inner[cell] = {index: (length, parity) for index, length, parity, *_ in trace(modules, cell)}
    netlist = Netlist(modules, name)
    chains = []
    for net in bit_names(netlist.module, "scan_in"):
        index = int(re.fullmatch(r"scan_in\[(\d+)\]", net).group(1))
        end, problem, flops, path, inversions = netlist.chain(net, inner)
        if problem is None and end != index:
            problem = f"ends at scan_out[{end}]"
        length = None if problem else len(flops)
        chains.append((index, length, inversions, problem, path, flops))
    return sorted(chains)


def bench(module, chains, level):
    count = len(chains)
    longest = max([length for _, length, *_ in chains if length] or [1])
    preamble = longest + 8
    cycles = preamble + len(MARKER) + len(PATTERN) + longest + 8
    lines = ["// generated by scripts/scan_shift.py from the netlist; rebuilt on every run", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PREAMBLE = {preamble};")
    lines.append(f"  localparam int STREAM = {len(MARKER) + len(PATTERN)};")
    lines.append(f"  localparam logic [STREAM-1:0] SEQUENCE = {len(MARKER) + len(PATTERN)}'b{''.join(str(bit) for bit in reversed(MARKER + PATTERN))};")
    lines.append("  // length from the netlist, 0 where the netlist gives none")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length or 0) for _, length, *_ in chains)}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(parity) for _, _, parity, *_ in chains)}}};")
    lines.append("")
    lines.append("  // every clock runs from one 50 ns clock, resets stay inactive, scan_mode and scan_en stay high")
    lines.append("  logic clock = 1'b0;")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = module.widths.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {declaration}{port};")
        elif CLOCK.search(port):
            lines.append(f"  wire {declaration}{port} = clock;")
        elif RESET.search(port) or port in ("scan_en", "scan_mode"):
            lines.append(f"  wire {declaration}{port} = '1;")
        elif port == "scan_in":
            lines.append(f"  logic {declaration}{port} = '0;")
        else:
            lines.append(f"  wire {declaration}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("""  function automatic logic stimulus(int cycle);
    if (cycle < PREAMBLE || cycle >= PREAMBLE + STREAM) return 1'b0;
    return SEQUENCE[cycle - PREAMBLE];
  endfunction

  logic seen [CHAINS][CYCLES];

  // scan_in changes at the falling edge and scan_out is read just before the next one
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(cycle);
      #25 clock = 1'b1;
      #25;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain] ^ INVERTED[chain];
      clock = 1'b0;
    end
    judge();
    $finish;
  end

  // a bit taken at edge c leaves scan_out after edge c + length - 1
  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      int unknown = -1;
      int wrong = -1;
      string verdict = "";
      for (int cycle = PREAMBLE; cycle < CYCLES; cycle++)
        if (measured < 0 && seen[chain][cycle] === 1'b1) measured = cycle - PREAMBLE + 1;
      if (LENGTH[chain] > 0) begin
        for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
          if (unknown < 0 && $isunknown(seen[chain][cycle])) unknown = cycle;
          if (wrong < 0 && seen[chain][cycle] !== stimulus(cycle - LENGTH[chain] + 1)) wrong = cycle;
        end
      end else begin
        for (int cycle = PREAMBLE; cycle < CYCLES; cycle++)
          if (unknown < 0 && $isunknown(seen[chain][cycle])) unknown = cycle;
      end
      if (LENGTH[chain] == 0) verdict = {verdict, ", the netlist gives no length"};
      if (measured < 0) verdict = {verdict, ", the marker never came out"};
      else if (measured != LENGTH[chain]) verdict = {verdict, $sformatf(", the marker came out after %0d flops", measured)};
      if (unknown >= 0) verdict = {verdict, $sformatf(", X on scan_out[%0d] after edge %0d", chain, unknown)};
      if (wrong >= 0) verdict = {verdict, $sformatf(", scan_out[%0d] differs from scan_in[%0d] after edge %0d", chain, chain, wrong)};
      if (verdict == "") begin
        $display("scan shift chain %0d: PASS, %0d flops", chain, LENGTH[chain]);
      end else begin
        $display("scan shift chain %0d: FAIL, %0d flops in the netlist%s", chain, LENGTH[chain], verdict);
        failed++;
      end
    end""")
    lines.append(f'    if (failed == 0) $display("scan shift {level}: PASS, %0d chains", CHAINS);')
    lines.append("    else begin")
    lines.append(f'      $display("scan shift {level}: FAIL, %0d of %0d chains", failed, CHAINS);')
    lines.append('      $error("scan shift failed");')
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--list", help="file that gets the flops of every chain")
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        print(f"scan shift {arguments.level}: FAIL, no module {arguments.top} in the netlist")
        return 1
    chains = trace(modules, arguments.top)
    status = 0
    if len(chains) != arguments.chains:
        print(f"scan shift {arguments.level}: FAIL, {len(chains)} scan inputs, not {arguments.chains}")
        status = 1
    for index, length, parity, problem, path, _ in chains:
        through = f", through {', '.join(path)}" if path else ""
        inverted = ", inverted" if parity else ""
        if problem:
            print(f"scan chain {index}: broken in the netlist, {problem}")
        else:
            print(f"scan chain {index}: {length} flops{through}{inverted}")
    with open(arguments.bench, "w") as stream:
        stream.write(bench(modules[arguments.top], chains, arguments.level))
    if arguments.list:
        with open(arguments.list, "w") as stream:
            for index, *_, flops in chains:
                stream.write(f"scan_in[{index}] {' '.join(flops)}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
