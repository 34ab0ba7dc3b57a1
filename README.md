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

The pictures are the routed tile of run R36 (`make readme-tile-image`) and
the routed block of run R37, with the tiles as their abstracts
(`make readme-image`).

**Status: not signed off. RTL freeze is declared** (specification, section
10.2, with the outline that follows from 68% and 62% utilization); one change
has been made since, with its reason in the commit (7fc0d96, the turnaround
of tile 7). The RTL merges bit for bit with the reference model at 439
cycles a merge against the 448 that LANES = 2 must sustain, every turnaround
meets its budget, and the parent port's timing is checked to the cycle. Both
levels route without a violation and have GDS, and the block's clock tree
and every tile-to-tile hop meet their limits in flat extracted timing at
both corners. Both levels have a complete sign-off run on the same layouts
(S9 on the tile R33, S10 on the block R34), and the tile that the current
flow builds (R36) has its own (S11). The tile passes 25 checks and misses
only setup, by 137 ps at SS, and output setup by 20 ps. The block
passes 26 checks, mutants among them; it misses setup by 19 ps at SS and
fails with the tile, and its DRC markers are the SRAM abstract's own (a
fault of the sign-off command, with `make sram-drc` standing in). The tile
routes only at 45% utilization against 68%. The runs of this pass are
recorded in `runs/signoff_fourth.rst` (S9 to S11), the earlier ones in
`runs/signoff_third.rst` and `runs/signoff_second.rst`. Every miss stands
in `signoff/pending` with its figure. LANES is 2
(`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Flow figures come from the layouts that the current flow builds (R36,
R37); sign-off figures from S11 on R36, and from S9 and S10, which judged
R33 and R34, the same layouts before the tile's scan patches. Timing is at SS (0.63 V, 100 C) or
FF with 5% derates and the clock's uncertainty. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 439 cycles | bench workload, 7fc0d96 | met |
| Turnaround P + G | within budget on every turnaround | every turnaround; tile 7 column 1 at 30 cycles against 31 | bench runs in the simulator and S10, 7fc0d96 | met |
| Bit-exact against the reference model | every case | every bench run of the sign-off check passes (14 of 14 items at the block, 13 of 13 at the tile) | S10, S9 | met |
| Parent port timing (interface specification, section 3.6) | as stated | checked to the cycle in every run | S10, eebaf10 | met |
| Tile setup WNS after placement | no worse than -35 ps | -79.6 ps at 0.43 utilization | R33, 62afecf | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -144.1 / +25.2 ps; sign-off -137.4 ps at SS, -29.9 ps at TT, output setup -19.5 ps | R36, c78010a; S11 | SS missed |
| Tile hold after the ECO stage, SS / FF | 0 | +19.4 / -5.3 ps in the flow; sign-off +0.3 ps at FF (-0.5 ps on R33 in S9) | R36, c78010a; S11 | met in sign-off |
| Tile slew and capacitance | within limits | no pin over (24 SE pins over on R33 in S9) | S11 | met |
| Tile router violations | 0 | 0 | R36, c78010a | met |
| Tile utilization | 68% | 43.4% placed, 45.0% after ECO | R36, c78010a | missed |
| Tile aspect | about 1:3 | 1:2.98 (113.400 x 338.040 um) | R36, c78010a | met |
| Instances | about 38,000 a tile, 325,000 in all | 108,348 a tile, 896,862 in all | R36, R37 | missed (2.8 x) |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 80,475 | S9, 62afecf | met |
| SLVT share, tile / top / block | at most 35% | 35.0% / 12.2% / 34.2% | R36, R37 | met, the tile at the cap |
| Tile clock insertion, SS mean | inside the block's 650 ps | 288.0 ps, skew 46.9 ps | S9 | tile only |
| Equivalence, final netlists against RTL | proved at each level | tile and block EQUIVALENT, scan held off, the block with the tiles as black boxes | R36, R37 and CI; S9, S10 | met |
| Top setup WNS after placement | no worse than -35 ps | +31.5 ps | R34, 62afecf | met |
| Top setup and hold after routing and ECO | 0 | -31.8 ps setup at SS (collector paths between two register trees), +111.2 ps at FF; hold +22.6 / +6.2 ps; sign-off on R34 -19.0 ps at SS | R37, c78010a; S10 | SS setup missed |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R37, c78010a | met |
| Insertion from the clk pin, SS | at most 650 ps | 640.6 ps, flat on both routed levels | R37, c78010a | met |
| Skew across the block, SS | at most 120 ps | 86.7 ps, flat | R37, c78010a | met |
| Skew between neighbouring tiles | 30 ps | 6.7 ps, flat | R37, c78010a | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners; worst setup 114.7 ps at SS, hold 40.6 ps at FF | R37, c78010a | met |
| Top utilization | 62% | 20.5% | R37, c78010a | missed |
| Block aspect | about 2.5:1 | 2.83:1 (1012.932 x 358.020 um) | R37, c78010a | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.400 um, 0 cells | R37, c78010a | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height; 3,332 straight hops | R37, c78010a | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | reset-x check on R37, c78010a | met |
| Scan chains | 36, flushed | 36 flushed in the routed block, each bit both ways (SCAN SHIFT PASS); 4 in the routed tile | scan-shift-block on R37, scan-shift-routed on R36 | met |
| Coverage, lines and branches | 90% | block 99.70% / 99.06%; tile 99.50% / 98.53% | S10, S9 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | block 26 of 30 and 14 of 20, with frame_limit as an extra bench (25 of 30 at a release, where it does not count); tile 27 of 30 and 18 of 20 | S10, S11 | met |
| Gate-level bench with eight tile netlists | fits the machine | 20 of 20 gate-level runs pass in the block's sign-off run | S10 | met |
| Static IR drop | 1% tile, 3% block | tile 0.50% (3.5 mV); block 1.22% (8.5 mV) at 363.2 mW with each tile at 38.2 mW, with ideal supplies at the M9 pins | S11, S10 | met |
| DRC | no marker | tile none (S9, 82 of 408 windows); block 212 M4.S.2 markers, all between the SRAM abstract's own pins (S10); `make sram-drc` finds no other marker around the six SRAMs on R34, and 2 of M4.S.4 beside u_c1_ram0's lowest pins on R37 | S9, S10, sram-drc on R34 and R37 | tile met; block open (tool on R34, 2 markers on R37) |
| Sign-off of the tile | SIGNOFF PASS | S11 on R36: SIGNOFF OPEN, 25 checks pass, only the listed setup and output setup open (S9 on R33 had failed hold and slew on scan nets) | S11, fdce36b | open |
| Sign-off of the block | SIGNOFF PASS | S10 on R34: 26 checks pass; slack and DRC open (listed, DRC as a tool row), levels fails with the tile | S10, 5c4ea69 | open |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's test and the flow scripts' own tests,
then, side by side, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels and the flow at full size through detailed
routing at both levels (the tile from
synthesis through the ECO stage, its route check against the pending list and
the equivalence proof of its final netlist; the top on the planned tile
abstract through its own ECO stage, route check and the equivalence proof of
its final netlist with the tiles as black boxes), the early constraint
check on each placed database, and the project's own reset, scan and
check-case runs. It takes about 30 minutes, most of it in the tile's
detailed routing and the block's mutant check.

Stages are make targets per level (`tile-synth`, `tile-place`,
`tile-route`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds`,
`top-groute`, `top-cts`, `top-route`, `top-eco`, `top-final`, `top-equiv`,
`top-gds` and so on), and the block checks are `flat-timing`, `clock-report`, `block-geometry`,
`sram-drc` and `scan-shift-block`. Each saves its database under `build/` and reruns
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
