#!/usr/bin/env python3
import argparse
import random
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
ASYNC_FLOP = re.compile(r"^DFFASR")


class ChainError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write: port and wire declarations, instances with
# named connections (nets, bit selects, concatenations, constants) and assign statements.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output or inout
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = []        # (cell, instance, {pin: [bits]})
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """Returns the bits of one connection expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", token)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(2).replace("_", "").rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits], position + 1
    if re.match(r"^\d+'", token):
        raise ChainError(f"constant {token} is not supported")
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read_netlist(path, modules):
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(net_name(match.group(1)))
        tokens = tokenize(match.group(2))
        position = 0
        if tokens and tokens[0] == "(":
            position = 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(net_name(tokens[position]))
                position += 1
            position += 1
        if tokens[position] == ";":
            position += 1
        while position < len(tokens):
            statement_end = position
            while tokens[statement_end] != ";":
                statement_end += 1
            statement = tokens[position:statement_end]
            position = statement_end + 1
            parse_statement(statement, module)
        modules[module.name] = module


def parse_statement(statement, module):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        index = 1
        while index < len(statement) and statement[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        bounds = None
        if index < len(statement) and statement[index] == "[":
            bounds = (int(statement[index + 1]), int(statement[index + 3]))
            index += 5
        for token in statement[index:]:
            if token == ",":
                continue
            name = net_name(token)
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equals = statement.index("=")
        left, _ = parse_expression(statement[1:equals] + [";"], 0, module)
        right, _ = parse_expression(statement[equals + 1:] + [";"], 0, module)
        module.assigns.append((left, right))
        return
    cell = net_name(keyword)
    index = 1
    if statement[index] == "#":
        depth = 0
        while True:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    instance = net_name(statement[index])
    tokens = statement[index + 2:-1] + [";"]
    pins = {}
    position = 0
    while tokens[position] != ";":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ChainError(f"{module.name}: positional connections on {instance} are not supported")
        pin = net_name(tokens[position + 1])
        if tokens[position + 3] == ")":
            pins[pin] = []
            position += 4
            continue
        bits, position = parse_expression(tokens, position + 3, module)
        pins[pin] = bits
        position += 1
    module.instances.append((cell, instance, pins))


# CELL PORTS
# Port directions of the cell models, so that drivers can be told from loads.
def read_cell_ports(paths):
    ports = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            directions = {}
            body = match.group(2)
            # A direction covers the names up to the next direction, semicolon or closing parenthesis, so
            # that ANSI headers such as the clock gate's (output GCLK, input ENA, ...) read right.
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)", body):
                names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    directions[name] = declaration.group(1)
            ports[match.group(1)] = directions
    return ports


# CONNECTIVITY
class Level:
    def __init__(self, module, modules, cell_ports):
        self.module = module
        self.parent = {}
        self.loads = {}    # net -> [(instance index, pin, bit index)]
        self.driver = {}   # net -> (instance index, pin, bit index)
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ChainError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left, right):
                self.union(a, b)
        for index, (cell, name, pins) in enumerate(module.instances):
            directions = modules[cell].directions if cell in modules else cell_ports.get(cell)
            if directions is None:
                if pins:
                    raise ChainError(f"no model or netlist for cell {cell} ({name})")
                continue
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ChainError(f"{cell} has no pin {pin} ({name})")
                # Bit index 0 is the least significant bit of the pin.
                for bit_index, bit in enumerate(reversed(bits)):
                    net = self.find(bit)
                    if direction == "output":
                        self.driver[net] = (index, pin, bit_index)
                    else:
                        self.loads.setdefault(net, []).append((index, pin, bit_index))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def pin_net(self, index, pin, bit_index=0):
        bits = self.module.instances[index][2].get(pin, [])
        if not bits:
            return None
        return self.find(list(reversed(bits))[bit_index])

    def port_net(self, name):
        return self.find(name)


def port_bit(name, index):
    return f"{name}[{index}]"


def trace_level(module, modules, cell_ports, block_chains):
    """Follows every chain of a level from scan_in[k] to scan_out[k]. Returns the chains and the clocks."""
    level = Level(module, modules, cell_ports)
    instances = module.instances
    scan_flops = {index for index, (cell, _, pins) in enumerate(instances)
                  if SCAN_FLOP.match(cell) and "SI" in pins}
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise ChainError(f"{module.name} has no scan_in and scan_out vectors")
    msb, lsb = module.ranges["scan_in"]
    count = abs(msb - lsb) + 1
    output_ports = {level.port_net(port_bit("scan_out", k)): k for k in range(count)}

    # A chain may pass buffers and inverters between two stages. From one net, every path through them
    # is followed to the scan inputs, block scan inputs and scan outputs that it reaches.
    def terminals(net):
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, inversions, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in output_ports:
                found.append(("port", output_ports[current], inversions, path))
            for index, pin, bit_index in level.loads.get(current, []):
                cell = instances[index][0]
                if index in scan_flops and pin == "SI":
                    found.append(("flop", index, inversions, path))
                elif cell in block_chains and pin == "scan_in":
                    found.append(("block", (index, bit_index), inversions, path))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = level.pin_net(index, "Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTER.match(cell) else 0),
                                      path + [instances[index][1]]))
        return found

    chains = []
    on_chain = {}
    for k in range(count):
        net = level.port_net(port_bit("scan_in", k))
        length = 0
        inversions = 0
        stages = 0
        last = None
        while True:
            found = terminals(net)
            if not found:
                where = instances[last][1] if last is not None else f"scan_in[{k}]"
                raise ChainError(f"chain {k} is cut after {where} (stage {stages}): "
                                 f"net {net} reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(str(entry[1]) if entry[0] == "port" else
                                  instances[entry[1] if entry[0] == "flop" else entry[1][0]][1]
                                  for entry in found[:4])
                raise ChainError(f"chain {k} forks after stage {stages} into {names}")
            kind, target, path_inversions, _ = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != k:
                    raise ChainError(f"chain {k} ends at scan_out[{target}]")
                break
            if kind == "flop":
                if target in on_chain:
                    raise ChainError(f"chain {k} reaches {instances[target][1]} twice (chains "
                                     f"{on_chain[target]} and {k})")
                on_chain[target] = k
                length += 1
                inversions += 1
                stages += 1
                last = target
                net = level.pin_net(target, "QN")
                if net is None:
                    raise ChainError(f"scan flop {instances[target][1]} has no QN net")
                continue
            index, bit = target
            block_length, block_inversions = block_chains[instances[index][0]][bit]
            length += block_length
            inversions += block_inversions
            stages += 1
            last = index
            net = level.pin_net(index, "scan_out", bit)
            if net is None:
                raise ChainError(f"block {instances[index][1]} has no net on scan_out[{bit}]")
        chains.append((length, inversions % 2))

    # Every scan flop must sit on a chain, and every other flop must be a reset synchronizer stage.
    missing = [instances[index][1] for index in sorted(scan_flops) if index not in on_chain]
    if missing:
        raise ChainError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    plain = [name for cell, name, _ in instances
             if re.match(r"^(DFF|DHL|DLL)", cell) and not ASYNC_FLOP.match(cell)]
    if plain:
        raise ChainError(f"{len(plain)} flops without scan, first {plain[0]}")
    return chains, len(scan_flops)


# CLOCK PORTS
# Clock pins of flops, clock gates and blocks are followed back through buffers, inverters and clock
# gates to the ports that drive them.
def clock_ports(module, modules, cell_ports, block_clocks):
    level = Level(module, modules, cell_ports)
    roots = set()
    starts = []
    for index, (cell, _, pins) in enumerate(module.instances):
        if cell in block_clocks:
            for pin in block_clocks[cell]:
                starts.append(level.pin_net(index, pin))
        elif re.match(r"^(SDF|DFF)", cell) or cell.startswith("fakeram"):
            for pin in ("CLK", "clk"):
                if pin in pins:
                    starts.append(level.pin_net(index, pin))
    ports = {level.port_net(name): name for name in module.ports
             if module.directions.get(name) == "input" and name not in module.ranges}
    for net in starts:
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in ports:
                roots.add(ports[net])
                break
            if net not in level.driver:
                break
            index, _, _ = level.driver[net]
            cell = module.instances[index][0]
            if CLOCK_GATE.match(cell):
                net = level.pin_net(index, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = level.pin_net(index, "A")
            else:
                break
    return sorted(roots)


# TESTBENCH
def write_testbench(path, module, chains, clocks, flush, random_bits, seed):
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + flush + random_bits
    generator = random.Random(seed)
    seeds = [generator.randrange(1, 2**32) for _ in range(count)]
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    connections = []
    for name in module.ports:
        direction = module.directions.get(name)
        if name in clocks:
            value = "clk"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name in ("scan_en", "test_mode") or re.match(r"^rst\w*_n$", name):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    text = f"""// Generated by tests/scan/scan_chains.py for {module.name}.
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int FLUSH = {flush};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inversions}}};
  localparam logic [31:0] SEED [CHAINS] = '{{{", ".join(f"32'd{s}" for s in seeds)}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = !clk;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Each chain gets the flush pattern 0011 and then a random stream. At the falling edge before rising
  // edge s, scan_out[k] holds the bit that entered LENGTH[k] edges earlier, inverted once per inverting
  // stage.
  bit          sent [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          errors = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = SEED[k];
      checked[k] = 0;
      wrong[k] = 0;
    end
    for (int s = 0; s < CYCLES; s++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        if (s >= LENGTH[k]) begin
          checked[k]++;
          if (scan_out[k] !== (sent[k][s - LENGTH[k]] ^ INVERT[k])) begin
            if (wrong[k] < 5) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", k, s, scan_out[k],
                       sent[k][s - LENGTH[k]] ^ INVERT[k]);
            end
            wrong[k]++;
          end
        end
        if (s < FLUSH) begin
          value = s[1];
        end else begin
          state[k] = state[k] ^ (state[k] << 13);
          state[k] = state[k] ^ (state[k] >> 17);
          state[k] = state[k] ^ (state[k] << 5);
          value = state[k][0];
        end
        sent[k][s] = value;
        scan_in[k] = value;
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d stages, %0s, %0d bits checked, %0d wrong", k, LENGTH[k],
               INVERT[k] ? "inverting" : "not inverting", checked[k], wrong[k]);
      errors += wrong[k];
      if (checked[k] < FLUSH) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan shift");
    end else begin
      $display("FAIL scan shift, %0d errors", errors);
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# FAULTS
# A copy of a netlist with one chain link cut (the scan input of one flop tied low) or one scan enable
# tied low, for the run that shows the check failing.
def write_fault(source, target, kind, seed):
    text = open(source).read()
    pin = "SI" if kind == "cut" else "SE"
    matches = list(re.finditer(r"^ (SDF\w+) (\\\S+ |\S+) \((.*?)\);", text, flags=re.S | re.M))
    if not matches:
        raise ChainError(f"{source} holds no scan flop")
    chosen = random.Random(seed).choice(matches)
    body = chosen.group(3)
    new_body, replaced = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", body)
    if replaced != 1:
        raise ChainError(f"no {pin} pin on {chosen.group(2)}")
    with open(target, "w") as handle:
        handle.write(text[:chosen.start(3)] + new_body + text[chosen.end(3):])
    return chosen.group(2).strip()


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("netlists", nargs="+", help="level netlist first, then the netlists of its blocks")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--testbench", help="testbench to write")
    parser.add_argument("--flush", type=int, default=64, help="cycles of the 0011 pattern")
    parser.add_argument("--random", type=int, default=256, help="random bits after the flush pattern")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["cut", "enable"], help="write a faulty copy of the first netlist")
    parser.add_argument("--fault-output", help="where the faulty copy goes")
    arguments = parser.parse_args()

    try:
        if arguments.fault:
            name = write_fault(arguments.netlists[0], arguments.fault_output, arguments.fault, arguments.seed)
            print(f"fault: {'SI' if arguments.fault == 'cut' else 'SE'} of {name} tied low")
            return 0

        cell_ports = read_cell_ports(arguments.models)
        files = {}
        for path in arguments.netlists:
            modules = {}
            read_netlist(path, modules)
            files[path] = modules
        all_modules = {}
        for modules in files.values():
            all_modules.update(modules)
        instantiated = {cell for module in all_modules.values() for cell, _, _ in module.instances}
        tops = [name for name in files[arguments.netlists[0]] if name not in instantiated]
        if len(tops) != 1:
            raise ChainError(f"{arguments.netlists[0]} must hold exactly one top module, found {tops}")

        # Blocks first, deepest netlist last on the command line, so that each level finds its blocks.
        block_chains = {}
        block_clocks = {}
        for path in reversed(arguments.netlists[1:]):
            for name, module in files[path].items():
                if name in instantiated and "scan_in" in module.ranges:
                    chains, flops = trace_level(module, all_modules, cell_ports, block_chains)
                    block_chains[name] = chains
                    block_clocks[name] = clock_ports(module, all_modules, cell_ports, block_clocks)
                    for k, (length, inverted) in enumerate(chains):
                        print(f"{name} chain {k}: {length} stages, {'inverting' if inverted else 'not inverting'}")
                    print(f"{name}: {flops} scan flops on {len(chains)} chains")
        top = all_modules[tops[0]]
        chains, flops = trace_level(top, all_modules, cell_ports, block_chains)
        clocks = clock_ports(top, all_modules, cell_ports, block_clocks)
        for k, (length, inverted) in enumerate(chains):
            print(f"{top.name} chain {k}: {length} stages, {'inverting' if inverted else 'not inverting'}")
        print(f"{top.name}: {flops} scan flops of its own on {len(chains)} chains, clocks {' '.join(clocks)}")
        if not clocks:
            raise ChainError("no clock port found")
        if arguments.testbench:
            write_testbench(arguments.testbench, top, chains, clocks, arguments.flush, arguments.random,
                            arguments.seed)
    except ChainError as error:
        print(f"FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
