# Cardoon-QRD merge node

Cardoon-QRD is the tree-merge QR node of a massive-MIMO uplink detector. It
takes two 16x16 upper-triangular complex factors with their eight rotated
receive vectors, stacks them, annihilates the lower factor with 16 structured
Householder reflections and sends one factor with its vectors to the parent
node. Eight hardened tiles `qrd_tile` sit in one row, each owning two factor
columns and one vector column, over a strip of top logic with six 256x64
SRAMs. The block is built in ASAP7 for a 709 ps compute clock at SS
(1.41 GHz, 0.63 V, 100 C) with AHB-Lite control on a 350 MHz fabric clock.

![Routed tile](doc/images/qrd_tile.png) ![Routed block](doc/images/cardoon_qrd.png)

The pictures are the routed tile of run R20 (`make readme-tile-image`) and
the routed block of run R25, with the tiles as their abstracts
(`make readme-image`).

**Status: not signed off. RTL freeze is declared** (specification, section
10.2, with the outline that follows from 68% and 62% utilization). The RTL
merges bit for bit with the reference model at 446 cycles a merge against
the 448 that LANES = 2 must sustain, but one turnaround misses its budget.
Both levels route without a violation and have GDS, and the block's clock
tree and every tile-to-tile hop meet their limits in flat extracted timing
at both corners. The tile routes only at 41% utilization against 68% and
misses setup by 153 ps at SS after routing. A restructured tile RTL placed
within 34 ps of timing but left 10,689 router violations, so it was taken
back (`runs/runs.rst`, R27). The top misses
setup by 29 ps at its child ports. The sign-off runs of both levels (S3,
S4) and their failures are recorded in `runs/signoff_second.rst`. Every miss stands in `signoff/pending` with its figure. LANES is 2
(`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Timing is at SS (0.63 V, 100 C) or FF with 5% derates and the clock's
uncertainty. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 446 cycles | bench workload, 4fcbdbf | met |
| Turnaround P + G | within budget on every turnaround | one miss: tile 7 column 1, 37 cycles against 31 (38 in the project's simulator) | S3, 4fcbdbf | missed |
| Bit-exact against the reference model | every case | all 32 cases, 23 corner cases and every bench run | R18, 9865fb5 | met on the RTL |
| Tile setup WNS after placement | no worse than -35 ps | -98.5 ps at 0.41 utilization; the RTL of 72c35fc placed at -33.8 ps but did not route (R27) and was taken back | R20, 4fcbdbf | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -153.1 / +4.0 ps | R20, 4fcbdbf | SS missed |
| Tile hold after the ECO stage, SS / FF | 0 | +15.3 / +4.7 ps | R20, 4fcbdbf | met |
| Tile router violations | 0 | 0 at 0.41 utilization (17,165 left at 0.44 in R15) | R20, 4fcbdbf | met |
| Tile utilization | 68% | 41.0% placed, 42.7% after ECO | R20, 4fcbdbf | missed |
| Tile aspect | about 1:3 | 1:2.98 (112.428 x 335.340 um) | R20, 4fcbdbf | met |
| Instances | about 38,000 a tile, 325,000 in all | 100,148 a tile, 831,505 in all | R20, R25 | missed (2.6 x) |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 79,956 | R20, 4fcbdbf | met |
| SLVT share, tile / top / block | at most 35% | 25.2% / 21.6% / 25.0% | R20, R25 | met |
| Tile clock insertion, SS mean and max | inside the block's 650 ps | 274.0 ps, 301.3 ps | R20, 4fcbdbf | tile only |
| Equivalence, final tile netlist against RTL | proved | EQUIVALENT, scan held off | S3 and CI, 4fcbdbf | met |
| Top setup WNS after placement | no worse than -35 ps | +5.0 ps | R25, b6e6ab6 | met |
| Top setup and hold after routing and ECO | 0 | -28.7 ps setup at SS (child ports into the intakes), +129.3 ps at FF; hold +23.9 / +4.7 ps | R25, b6e6ab6 | SS setup missed |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R25, b6e6ab6 | met |
| Insertion from the clk pin, SS | at most 650 ps | 630.2 ps, flat on both routed levels | R25, b6e6ab6 | met |
| Skew across the block, SS | at most 120 ps | 57.4 ps, flat | R25, b6e6ab6 | met |
| Skew between neighbouring tiles | 30 ps | 10.3 ps, flat | R25, b6e6ab6 | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners; worst setup 83.9 ps at SS, hold 21.0 ps at FF | R25, b6e6ab6 | met |
| Top utilization | 62% | 20.8% (26.0% at the frozen outline) | R25, b6e6ab6 | missed |
| Block aspect | about 2.5:1 | 2.82:1 (1002.888 x 355.320 um; 2.87:1 at the frozen outline) | R25, b6e6ab6 | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.184 um, 0 cells | R25, b6e6ab6 | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height; 3,332 straight hops | R25, b6e6ab6 | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | reset-x check, 4fcbdbf | met |
| Scan chains | 36, flushed | 36 flushed in the routed block, each bit both ways (SCAN SHIFT PASS); 4 in the routed tile | scan-shift-block on R25, scan-shift-routed on R20 | met |
| Coverage, lines and branches | 90% | top 99.7% and 99.05%, tile 99.49% and 98.53% | C1 (RTL copy without the failing assertions) | met on a copy |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 26 and 16, top 23 and 13 | C1 | missed at the top |
| Gate-level bench with eight tile netlists | fits the machine | fits: built in 1,037 s and 6.7 GB, the set in 2 h 11 min | S1 (DR-12) | met |
| Static IR drop | 1% tile, 3% block | tile 0.50% on VDD and 0.48% on VSS with ideal supplies at its M6 pins; block not judged (no activity from the failing workload run) | S3 on R20, S4 on R25 | tile met, block open |
| Sign-off of the tile | SIGNOFF PASS | stopped after 17 checks: 13 pass (LVS, equivalence, IR, power, grid, placement, crossings among them), electrical and slack fail, bench open, coverage error; every failure listed | S3, 4fcbdbf (R20 layout) | open |
| Sign-off of the block | SIGNOFF PASS | equivalence, LVS, routing, electrical, constrained, exceptions and clocks pass; structure, crossings and sdc failed (answered since), slack, gatesim and mutants fail, bench open, coverage, power and IR error, DRC did not end; every failure listed | S4, b6e6ab6 (R25 layout) | open |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's test and the flow scripts' own tests, the
sign-off command's lock, design and bench checks at both levels, the flow at
full size through detailed routing at both levels side by side (the tile from
synthesis through the ECO stage, its route check against the pending list and
the equivalence proof of its final netlist; the top on the planned tile
abstract through its own ECO stage and route check), the early constraint
check on each placed database, and the project's own reset, scan and
check-case runs. It takes about an hour, most of it in the tile's detailed
routing, against the 30 minutes aimed at.

Stages are make targets per level (`tile-synth`, `tile-place`,
`tile-route`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds`,
`top-groute`, `top-cts`, `top-route`, `top-eco`, `top-final`, `top-gds` and so
on), and the block checks are `flat-timing`, `clock-report`, `block-geometry`
and `scan-shift-block`. Each saves its database under `build/` and reruns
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
