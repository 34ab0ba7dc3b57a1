#!/usr/bin/env python3
# =============================================================================
# cell_models.py : kit cell models for every threshold voltage
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

VOLTAGES = ("L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=None,
                    help="kit Verilog folder (default: $FLOW_HOME/platforms/asap7/verilog/stdcell)")
parser.add_argument("--skip", nargs="*", default=[],
                    help="cells modelled elsewhere, left out of the copies")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

kit = args.kit
if kit is None:
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_models: FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit) / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if len(sources) < 6 or missing:
    sys.exit(f"cell_models: kit models not found in {kit} {' '.join(missing)}")

# -----------------------------------------------------------------------------
# Copies per voltage
# -----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT cells share their function,
# so each module is copied under the other suffix. Primitives stay in the RVT
# text alone, because a second definition would clash.
primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)

text = [path.read_text() for path in sources]
skip = set(args.skip)
lines = []
for voltage in VOLTAGES:
    for body in text:
        for match in module.finditer(primitive.sub("", body)):
            name = f"{match.group(1)}_ASAP7_75t_{voltage}"
            if name in skip:
                continue
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", match.group(0))
            lines.append("`celldefine\n" + copy + "\n`endcelldefine\n")

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
with output.open("w") as handle:
    for path, body in zip(sources, text):
        handle.write(f"// {path}\n`timescale 1ns/10ps\n{body}\n")
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(lines))
print(f"cell_models: {len(lines)} copies written to {output}")
