# Cardoon-QRD merge node

Cardoon-QRD is the tree-merge QR node of a massive-MIMO uplink detector. It
takes two 16x16 upper-triangular complex factors with their eight rotated
receive vectors, stacks them, annihilates the lower factor with 16 structured
Householder reflections and sends one factor with its vectors to the parent
node. Eight hardened tiles `qrd_tile` sit in one row, each owning two factor
columns and one vector column, over a strip of top logic with six 256x64
SRAMs. The block is built in ASAP7 for a 709 ps compute clock at SS
(1.41 GHz, 0.63 V, 100 C) with AHB-Lite control on a 350 MHz fabric clock.

![Routed tile](doc/images/qrd_tile.png) ![Top level after global route](doc/images/cardoon_qrd.png)

The pictures are the routed tile of run R14 (`make readme-tile-image`) and
the top after global route with the tiles as abstracts (run R10,
`make readme-image`); the block routed on the tile's views (R19) has no
picture yet.

**Status: not signed off.** RTL freeze has not been declared. The RTL merges
bit for bit with the reference model at 446 cycles a merge against the 448
that LANES = 2 must sustain. The tile routes without a violation and has GDS,
timing views and an equivalence proof of its final netlist, but only at
41% utilization against 68%, and it misses setup by about 220 ps at SS.
The top routes on the tile's views and has GDS, and every tile-to-tile hop
meets setup and hold at both corners in flat extracted timing, but the clock
insertion misses by 48 ps and the top's scan outputs miss setup in func.
Every miss stands in `signoff/pending` with its figure. LANES is 2
(`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Timing is at SS (0.63 V, 100 C) or FF with 5% derates and the clock's
uncertainty. Figures that rest on the SRAM's typical-only view or on the
tile's placed abstract are estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 446 cycles | R18, 9865fb5 | met |
| Turnaround P + G | within budget on every turnaround | one miss: tile 7 column 1, 37 cycles against 31 | R18, 9865fb5 | missed |
| Bit-exact against the reference model | every case | all 32 cases, 23 corner cases and every bench run | R18, 9865fb5 | met on the RTL |
| Tile setup WNS after placement | no worse than -35 ps | -146.6 ps at 0.40 utilization | R16, 943030c | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -217.9 / -32.8 ps | R16, 943030c | missed |
| Tile hold after the ECO stage, SS / FF | 0 | +19.3 / +1.7 ps | R16, 943030c | met |
| Tile router violations | 0 | 0 at 0.40 utilization (17,165 left at 0.44) | R16 (R15), 943030c | met |
| Tile utilization | 68% | 40.9% placed | R16, 943030c | missed |
| Tile aspect | about 1:3 | 1:2.98 (112.4 x 335.3 um) | R16, 943030c | met |
| Instances per tile | about 38,000 | 103,405 after routing | R16, 943030c | missed (2.7 x) |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 79,695 | R15, 943030c | met |
| SLVT share, tile | at most 35% | 20.9% | R16, 943030c | met |
| Tile clock insertion, SS mean and spread | inside the 650 ps block budget | 295.1 ps, 31.8 ps spread | R13, ea16e72 | tile only |
| Equivalence, final tile netlist against RTL | proved | EQUIVALENT, scan held off | R14, 6c4e591 | met |
| Tile LVS (sign-off) | clean | 7 of 7 passed | S1, ea16e72 (R13 layout) | met |
| Top setup WNS after placement | no worse than -35 ps | +24.9 ps | R17, a367409 | met |
| Top setup and hold after routing | 0 | -293.7 ps setup at SS (tile scan ends to scan_out in func), +0.7 ps hold at FF | R19, 4fbba49 | setup missed |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R19, 4fbba49 | met |
| Insertion from the clk pin, SS | at most 650 ps | 697.7 ps, flat on both routed levels | R19, 4fbba49 | missed |
| Skew across the block, SS | at most 120 ps | 117.1 ps, flat | R19, 4fbba49 | met |
| Skew between neighbouring tiles | 30 ps | 5.6 ps, flat | R19, 4fbba49 | met |
| Top utilization | 62% | 19.8% | R19, 4fbba49 | missed |
| Block aspect | about 2.5:1 | 2.82:1 (1002.8 x 355.3 um) | R19, 4fbba49 | missed |
| Channels | at most 10 um, no top cells | 7 channels, 0 cells | R19, 4fbba49 | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height; 3,332 straight hops | R19, 4fbba49 | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | reset-x check, c72665b | met |
| Scan chains | 36, flushed | tile: 4 flushed (SCAN SHIFT PASS); top: 4 stitched, not flushed | CI of 2d102e0, R17 | partly |
| Coverage, lines and branches | 90% | top 99.7% and 99.05%, tile 99.49% and 98.53% | C1 (RTL copy without the failing assertions) | met on a copy |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 26 and 16, top 23 and 13 | C1 | missed at the top |
| Gate-level bench with eight tile netlists | fits the machine | does not fit (21 min and 11 GB for one run, Verilator build not finished) | DR-12 | open |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners; worst setup 50.8 ps, hold 25.6 ps | R19, 4fbba49 | met |
| Static IR drop | 1% tile, 3% block | tile 0.50% (ideal supplies at its M6 pins); block not run | S1, ea16e72 | tile met |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass (DRC, LVS, routing, IR, equivalence among them); slack, electrical, gatesim and the timing audit fail | S1, ea16e72 (R13 layout) | open |
| Sign-off of the block | SIGNOFF PASS | lock, design and bench only (bench open) | CI | open |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's test and the flow scripts' own tests, the
sign-off command's lock, design and bench checks at both levels, the flow at
full size as far as CI takes it (the tile from synthesis through detailed
routing, the ECO stage, the route check against the pending list and the
equivalence proof of its final netlist; the top from synthesis to global
route), the early constraint check on each placed database, and the
project's own reset, scan and check-case runs. It takes about an hour, most
of it in the tile's detailed routing, against the 30 minutes aimed at.

Stages are make targets per level (`tile-synth`, `tile-place`,
`tile-route`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds`,
`top-groute`, `top-cts`, `top-route`, `top-final`, `top-gds` and so on), and
the block checks are `flat-timing`, `clock-report` and `block-geometry`. Each saves its database under `build/` and reruns
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere.

The installed `signoff` command is the project's sign-off and is required.
Its configurations are `signoff/qrd_tile.toml` and `signoff/cardoon_qrd.toml`,
which include the locked specification limits. Items that do not pass yet are
listed with their figures in `signoff/pending`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models of kit cells |
| `model/` | the bit-exact reference model, the schedule model and the case generator |
| `tests/` | model-written cases, unit tests, the reset and scan simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow by level, and its make rules |
| `tools/` | tool invocations, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, arithmetic, floorplan, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
