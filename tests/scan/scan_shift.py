#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift harness
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit cells that can stand in a chain or drive its nets
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}

# Pins driven by the harness. Ports that a module lacks are left out.
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")

# Alternating pairs, then a lone one in zeros, so that a slip of one cycle,
# a stuck bit and a lost inversion each give a mismatch
PATTERN = "0011" * 8 + "0" * 8 + "1" + "0" * 15

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="qrd_tile")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--macro", action="append", default=[],
                    help="netlist of a hard macro with its own scan ports, traced through them")
parser.add_argument("--blackbox", action="append", default=[],
                    help="model of a macro that no chain passes, read for its port directions")
parser.add_argument("--tile", default="qrd_tile",
                    help="macro whose chains belong to the block chains 4t to 4t+3 of tile t")
parser.add_argument("--harness", required=True, help="SystemVerilog harness to write")
parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
args = parser.parse_args()


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
RANGE = r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # (direction, name, msb, lsb), in order
        self.widths = {}       # bus name -> (msb, lsb), ports and wires
        self.drivers = {}      # bit net -> ("assign", net) or ("cell", instance, pin)
        self.cells = {}        # instance -> (cell, {pin: [bit nets, msb first]})
        self.roots = {}        # clock net -> input port, or None
        self.body = ""

    def direction(self, pin):
        for direction, name, _, _ in self.ports:
            if name == pin:
                return direction
        return None

    def bits(self, pin):
        for _, name, msb, lsb in self.ports:
            if name == pin and msb is None:
                return [None]
            if name == pin:
                step = -1 if msb >= lsb else 1
                return list(range(msb, lsb + step, step))
        return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    """Bit nets of a connection, msb first. Constants read as '1'b0' or '1'b1'."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts, depth, start = [], 0, 1
        for position, char in enumerate(expression):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if (char == "," and depth == 1) or (char == "}" and depth == 0):
                parts.append(expression[start:position])
                start = position + 1
        return [bit for part in parts for bit in expand(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    select = re.fullmatch(rf"({IDENTIFIER})\s*\[\s*(\d+)\s*\]", expression)
    if select:
        return [f"{plain(select.group(1))}[{select.group(2)}]"]
    part = re.fullmatch(rf"({IDENTIFIER})\s*{RANGE}", expression)
    if part:
        name, msb, lsb = plain(part.group(1)), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    name = plain(expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", text, re.S | re.M):
        module = Module(match.group(1))
        body = match.group(2)

        # ANSI headers (behavioural models) and plain declarations (netlists)
        declaration = re.compile(
            rf"\b(input|output|inout|wire)\s+(?:wire\s+|logic\s+|reg\s+)?(?:{RANGE})?\s*"
            rf"({IDENTIFIER}(?:\s*,\s*(?!input|output|inout){IDENTIFIER})*)")
        for found in declaration.finditer(body):
            kind, msb, lsb, names = found.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if msb is not None:
                    module.widths[name] = (int(msb), int(lsb))
                if kind != "wire" and module.direction(name) is None:
                    bounds = (int(msb), int(lsb)) if msb is not None else (None, None)
                    module.ports.append((kind, name) + bounds)
        modules[module.name] = module
        module.body = body
    return modules


def read_cells(module, library):
    body = module.body
    for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        targets, sources = expand(target, module.widths), expand(source, module.widths)
        for bit_target, bit_source in zip(targets, sources):
            module.drivers[bit_target] = ("assign", bit_source)

    statement = re.compile(rf"^\s*(\w+)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = plain(name)
        pins = {found.group(1): expand(found.group(2), module.widths)
                for found in pin.finditer(connections)}
        module.cells[name] = (cell, pins)
        inner = library.get(cell)
        for pin_name, nets in pins.items():
            if inner is not None:
                output = inner.direction(pin_name) == "output"
            else:
                output = pin_name in OUTPUT_PINS
            if not output or not nets:
                continue
            indices = inner.bits(pin_name) if inner is not None else [None]
            if len(indices) != len(nets):
                fail(f"pin {name}.{pin_name} has {len(nets)} bits")
            for index, net in zip(indices, nets):
                bit_pin = pin_name if index is None else f"{pin_name}[{index}]"
                module.drivers[net] = ("cell", name, bit_pin)


def single(pins, name):
    """Net on a one-bit cell pin, or an empty name when the pin is open."""
    nets = pins.get(name, [])
    return nets[0] if len(nets) == 1 else ""


def pin_net(module, instance, bit_pin, library):
    """Net on one bit of an instance pin, given as 'name' or 'name[i]'."""
    cell, pins = module.cells[instance]
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit_pin)
    name, index = match.group(1), match.group(2)
    nets = pins.get(name, [])
    if index is None:
        return nets[0] if len(nets) == 1 else ""
    indices = library[cell].bits(name) or []
    if len(indices) != len(nets):
        return ""
    return nets[indices.index(int(index))]


def read_design(path, top, library):
    modules = read_modules(path)
    if top not in modules:
        fail(f"module {top} not found in {path}")
    module = modules[top]
    read_cells(module, library)
    return module


# -----------------------------------------------------------------------------
# Chain tracing, from each scan output back to its scan input
# -----------------------------------------------------------------------------
class Chain:
    def __init__(self):
        self.flops = 0
        self.buffers = 0
        self.inverters = 0
        self.segments = []     # (instance, macro chain), from scan_out back
        self.clocks = set()
        self.problem = None


def clock_root(module, net):
    """Input port that a clock net comes from, through buffers and clock gates."""
    path = []
    root = None
    while len(path) < 1000:
        if net in module.roots:
            root = module.roots[net]
            break
        if module.direction(net) == "input":
            root = net
            break
        driver = module.drivers.get(net)
        if driver is None:
            break
        path.append(net)
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = module.cells[driver[1]]
        if (BUFFER.match(cell) or INVERTER.match(cell)) and driver[2] == "Y":
            net = single(pins, "A")
        elif CLOCK_GATE.match(cell) and driver[2] == "GCLK":
            net = single(pins, "CLK")
        else:
            break
    for step in path:
        module.roots[step] = root
    return root


def trace(module, chain, library, macro_chains):
    result = Chain()
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            result.segments.reverse()
            return result
        if net.startswith("scan_in["):
            result.problem = f"reaches {net}"
            return result
        if net.startswith("1'b"):
            result.problem = f"tied to {net}"
            return result
        if net in seen:
            result.problem = f"loop at {net}"
            return result
        if not net:
            result.problem = "an input pin is open"
            return result
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            result.problem = f"{net} has no driver"
            return result
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        cell, pins = module.cells[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            result.flops += 1
            result.clocks.add(clock_root(module, single(pins, "CLK")))
            net = single(pins, "SI")
        elif BUFFER.match(cell) and pin == "Y":
            result.buffers += 1
            net = single(pins, "A")
        elif INVERTER.match(cell) and pin == "Y":
            result.inverters += 1
            net = single(pins, "A")
        elif cell in macro_chains and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner_chain = int(pin[9:-1])
            inner = macro_chains[cell][inner_chain]
            if inner.problem:
                result.problem = f"{instance} chain {inner_chain} is broken"
                return result
            result.flops += inner.flops
            result.buffers += inner.buffers
            result.inverters += inner.inverters
            result.segments.append((instance, inner_chain))
            for clock in inner.clocks:
                result.clocks.add(clock_root(module, pin_net(module, instance, clock, library)))
            net = pin_net(module, instance, f"scan_in[{inner_chain}]", library)
        else:
            result.problem = f"{net} is driven by {cell} {instance} pin {pin}"
            return result


def clock_problem(result):
    """A chain must shift on one clock port, because it has no lockup latch."""
    if result.problem:
        return None
    if None in result.clocks:
        return "a flop clock does not come from an input port"
    if len(result.clocks) != 1:
        return "flops on more than one clock"
    return None


def constant(module, net):
    """Value of a net tied through buffers and inverters, or None."""
    invert = 0
    for _ in range(64):
        if net in ("1'b0", "1'b1"):
            return int(net[3]) ^ invert
        driver = module.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = module.cells[driver[1]]
        kind = cell.split("_ASAP7_75t_")[0]
        if kind in TIE:
            return TIE[kind] ^ invert
        if BUFFER.match(cell):
            net = single(pins, "A")
        elif INVERTER.match(cell):
            invert ^= 1
            net = single(pins, "A")
        else:
            return None
    return None


def describe(chain, result):
    if result.problem:
        return f"chain {chain}: broken after {result.flops} flops from scan_out, {result.problem}"
    extra = f", {result.inverters} inverters" if result.inverters else ""
    macros = "".join(f", {instance} chain {inner}" for instance, inner in result.segments)
    clocks = " and ".join(sorted(clock or "?" for clock in result.clocks))
    return f"chain {chain}: {result.flops} flops, {result.buffers} buffers{extra}{macros}, on {clocks}"


def scan_flops(module):
    return sum(1 for cell, _ in module.cells.values() if SCAN_FLOP.match(cell))


library = {}
for path in args.blackbox:
    library.update(read_modules(path))

# Macro chains first, each traced once in its own netlist
macro_chains = {}
macro_flops = {}
for path in args.macro:
    modules = read_modules(path)
    for name, macro in modules.items():
        read_cells(macro, library)
        count = len(macro.bits("scan_out") or [])
        macro_chains[name] = [trace(macro, chain, library, {}) for chain in range(count)]
        macro_flops[name] = scan_flops(macro)
        library[name] = macro
        for chain, result in enumerate(macro_chains[name]):
            print(f"{name} {describe(chain, result)}")
            problem = clock_problem(result)
            if problem:
                print(f"{name} chain {chain}: {problem}")
                result.problem = problem

top = read_design(args.netlist, args.top, library)
broken = False
chains = []
for chain in range(args.chains):
    result = trace(top, chain, library, macro_chains)
    print(describe(chain, result))
    problem = clock_problem(result)
    if problem:
        print(f"chain {chain}: {problem}")
    broken |= result.problem is not None or problem is not None
    chains.append(result)

# Every macro chain on exactly the block chain of its tile
if macro_chains:
    used = {}
    for chain, result in enumerate(chains):
        for segment in result.segments:
            used.setdefault(segment, []).append(chain)
    for instance, (cell, pins) in sorted(top.cells.items()):
        if cell not in macro_chains:
            continue
        tile = None
        if cell == args.tile:
            bits = [constant(top, net) for net in pins.get("tile_id", [])]
            if bits and None not in bits:
                tile = int("".join(str(bit) for bit in bits), 2)
            else:
                print(f"{instance}: tile_id is not tied to a constant")
                broken = True
        for inner in range(len(macro_chains[cell])):
            owners = used.get((instance, inner), [])
            if tile is None:
                wanted = "one block chain"
                right = len(owners) == 1
            else:
                block_chain = tile * len(macro_chains[cell]) + inner
                wanted = f"block chain {block_chain}"
                right = owners == [block_chain]
            if not right:
                on = ", ".join(str(owner) for owner in owners) or "no block chain"
                print(f"{instance} chain {inner}: on {on}, expected on {wanted}")
                broken = True

flop_total = scan_flops(top) + sum(
    macro_flops[cell] for cell, _ in top.cells.values() if cell in macro_flops)
on_chains = sum(result.flops for result in chains if not result.problem)
print(f"scan flops in {args.top}: {flop_total}, on chains: {on_chains}")
if broken or on_chains != flop_total:
    print("SCAN SHIFT FAIL")
    sys.exit(1)
lengths = [result.flops for result in chains]

# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------
# Every input other than the test pins is tied low. A bit driven in cycle t
# reaches scan_out after the rising edge t + length - 1.
clocks = [name for name in CLOCKS if top.direction(name) == "input"]
column = max(len(name) for _, name, _, _ in top.ports) + 1
connections = []
for direction, name, _, _ in top.ports:
    if name in clocks or name in ("scan_in", "scan_out"):
        value = name
    elif name in HELD_HIGH:
        value = "1'b1"
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{name:<{column}}({value})")

cycles = max(lengths) + len(PATTERN) + 2
half = args.period / 2
clock_lines = "\n".join(f"  logic              {name} = 1'b0;" for name in clocks)
clock_toggles = "\n".join(f"  always #{half:g} {name} = ~{name};" for name in clocks)
harness = f"""// =============================================================================
// {Path(args.harness).name} : scan shift of {args.top}
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {args.chains};
  localparam int PATTERN_BITS = {len(PATTERN)};
  localparam logic [PATTERN_BITS-1:0] PATTERN = {len(PATTERN)}'b{PATTERN[::-1]};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam int CYCLES = {cycles};

{clock_lines}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

{clock_toggles}

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? PATTERN[cycle] : 1'b0;
      end
      #{half / 2:g};

      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = PATTERN[bit_index] ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d read %b, expected %b", chain, bit_index,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      @(posedge {clocks[0]});
      #{half / 2:g};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d of %0d bits wrong, %s", chain, LENGTH[chain],
               errors[chain], checked[chain],
               (errors[chain] == 0 && checked[chain] == PATTERN_BITS) ? "PASS" : "FAIL");
    end
    if (errors.sum() == 0 && checked.sum() == CHAINS * PATTERN_BITS) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
"""
Path(args.harness).parent.mkdir(parents=True, exist_ok=True)
Path(args.harness).write_text(harness)
print(f"harness written to {args.harness}, {cycles} cycles")
