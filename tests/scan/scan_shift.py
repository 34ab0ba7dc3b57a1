#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : tile scan chain trace and shift harness
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit cells that can stand in a chain or drive its nets
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_")

# Alternating pairs, then a lone one in zeros, so that a slip of one cycle,
# a stuck bit and a lost inversion each give a mismatch
PATTERN = "0011" * 8 + "0" * 8 + "1" + "0" * 15

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="qrd_tile")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--harness", required=True, help="SystemVerilog harness to write")
parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
args = parser.parse_args()


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def read_module(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_shift: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)

    ports = []
    for direction, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, name.strip()))

    drivers = {}
    cells = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        drivers[target] = ("assign", source)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = ("cell", name)
    return ports, drivers, cells


# -----------------------------------------------------------------------------
# Chain tracing, from each scan output back to its scan input
# -----------------------------------------------------------------------------
def trace(chain, drivers, cells):
    net = f"scan_out[{chain}]"
    flops, inverters, buffers = [], 0, 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inverters, buffers, None
        if net.startswith("scan_in["):
            return flops, inverters, buffers, f"reaches {net}"
        if net in seen:
            return flops, inverters, buffers, f"loop at {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops, inverters, buffers, f"{net} has no driver"
        kind, item = driver
        if kind == "assign":
            net = item
            continue
        cell, pins = cells[item]
        if SCAN_FLOP.match(cell) and pins.get("QN") == net:
            flops.append(item)
            net = pins.get("SI", "")
        elif BUFFER.match(cell):
            buffers += 1
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverters += 1
            net = pins.get("A", "")
        else:
            return flops, inverters, buffers, f"{net} is driven by {cell} {item}"


ports, drivers, cells = read_module(args.netlist, args.top)
lengths = []
broken = False
for chain in range(args.chains):
    flops, inverters, buffers, problem = trace(chain, drivers, cells)
    if problem:
        print(f"chain {chain}: broken after {len(flops)} flops from scan_out, {problem}")
        broken = True
        lengths.append(0)
        continue
    extra = f", {inverters} inverters" if inverters else ""
    print(f"chain {chain}: {len(flops)} flops, {buffers} buffers{extra}")
    lengths.append(len(flops))

flop_total = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))
print(f"scan flops in {args.top}: {flop_total}, on chains: {sum(lengths)}")
if broken or sum(lengths) != flop_total:
    print("SCAN SHIFT FAIL")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------
# Every input other than the test pins is tied low. A bit driven in cycle t
# reaches scan_out after the rising edge t + length - 1.
column = max(len(name) for _, name in ports) + 1
connections = []
for direction, name in ports:
    if name in ("clk", "scan_in", "scan_out"):
        value = name
    elif name in ("scan_en", "test_mode", "rst_n"):
        value = "1'b1"
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{name:<{column}}({value})")

cycles = max(lengths) + len(PATTERN) + 2
half = args.period / 2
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

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  always #{half:g} clk = ~clk;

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
      @(posedge clk);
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
