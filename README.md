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

The pictures are the routed tile of run R33 (`make readme-tile-image`) and
the routed block of run R34, with the tiles as their abstracts
(`make readme-image`).

**Status: not signed off. RTL freeze is declared** (specification, section
10.2, with the outline that follows from 68% and 62% utilization); one change
has been made since, with its reason in the commit (7fc0d96, the turnaround
of tile 7). The RTL merges bit for bit with the reference model at 439
cycles a merge against the 448 that LANES = 2 must sustain, and every
turnaround meets its budget, so every bench run passes. Both levels route
without a violation and have GDS, and the block's clock tree and every
tile-to-tile hop meet their limits in flat extracted timing at both corners.
The tile routes only at 43% utilization against 68% and misses setup by
144 ps at SS after routing, and hold by 3 to 5 ps on scan inputs. The top
misses setup by 14 ps at SS. The sign-off runs of this pass (S5 to S8) and
their failures are recorded in `runs/signoff_third.rst`, the earlier ones in
`runs/signoff_second.rst`. Every miss stands in `signoff/pending` with its
figure. LANES is 2 (`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Timing is at SS (0.63 V, 100 C) or FF with 5% derates and the clock's
uncertainty. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 439 cycles | bench workload, 7fc0d96 | met |
| Turnaround P + G | within budget on every turnaround | every turnaround; tile 7 column 1 at 30 cycles against 31 | bench runs in the simulator and S8, 7fc0d96 | met |
| Bit-exact against the reference model | every case | every bench run of the sign-off check passes (14 of 14 items at the block) | S8, 62afecf | met |
| Tile setup WNS after placement | no worse than -35 ps | -79.6 ps at 0.43 utilization | R33, 62afecf | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -144.1 / +25.2 ps | R33, 62afecf | SS missed |
| Tile hold after the ECO stage, SS / FF | 0 | -3.4 / -5.3 ps, on scan inputs | R33, 62afecf | missed |
| Tile router violations | 0 | 0 | R33, 62afecf | met |
| Tile utilization | 68% | 43.4% placed, 45.0% after ECO | R33, 62afecf | missed |
| Tile aspect | about 1:3 | 1:2.98 (113.400 x 338.040 um) | R33, 62afecf | met |
| Instances | about 38,000 a tile, 325,000 in all | 108,328 a tile, 896,312 in all | R33, R34 | missed (2.8 x) |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 80,475 | R33, 62afecf | met |
| SLVT share, tile / top / block | at most 35% | 35.0% / 18.2% / 34.4% | R33, R34 | met, the tile at the cap |
| Tile clock insertion, SS mean and max | inside the block's 650 ps | 287.5 ps, 320.2 ps | R33, 62afecf | tile only |
| Equivalence, final netlists against RTL | proved at each level | tile and block EQUIVALENT, scan held off, the block with the tiles as black boxes | R33, R34 and CI, 62afecf | met |
| Top setup WNS after placement | no worse than -35 ps | +31.5 ps | R34, 62afecf | met |
| Top setup and hold after routing and ECO | 0 | -14.2 ps setup at SS (the collector's part shifter), +137.3 ps at FF; hold +28.3 / +9.1 ps | R34, 62afecf | SS setup missed |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R34, 62afecf | met |
| Insertion from the clk pin, SS | at most 650 ps | 638.1 ps, flat on both routed levels | R34, 62afecf | met |
| Skew across the block, SS | at most 120 ps | 95.2 ps, flat | R34, 62afecf | met |
| Skew between neighbouring tiles | 30 ps | 3.1 ps, flat | R34, 62afecf | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners; worst setup 119.0 ps at SS, hold 40.6 ps at FF | R34, 62afecf | met |
| Top utilization | 62% | 20.4% | R34, 62afecf | missed |
| Block aspect | about 2.5:1 | 2.83:1 (1012.932 x 358.020 um) | R34, 62afecf | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.400 um, 0 cells | R34, 62afecf | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height; 3,332 straight hops | R34, 62afecf | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | reset-x check on R34, 62afecf | met |
| Scan chains | 36, flushed | 36 flushed in the routed block, each bit both ways (SCAN SHIFT PASS); 4 in the routed tile | scan-shift-block on R34, scan-shift-routed on R33 | met |
| Coverage, lines and branches | 90% | block 99.70% of lines and 99.06% of branches; the tile's check passes (6 of 6 items) | S8, S7, 62afecf | met |
| Mutants caught | 26 of 30, 14 of 20 in control | block 24 of 30 and 13 of 20; tile 26 of 30 and 16 of 20 (S6); the make run frame_limit catches block survivor 19 but stays out of the sign-off bench | S8 (block), S6 (tile on R20) | missed at the block |
| Gate-level bench with eight tile netlists | fits the machine | 20 of 20 gate-level runs pass in the block's sign-off run | S8, 62afecf | met |
| Static IR drop | 1% tile, 3% block | tile 0.50% (S6 on R20); block 1.22% (8.5 mV) at 57.9 mW, with ideal supplies at its M9 pins | S6 on R20, S8 on R34 | met |
| Sign-off of the tile | SIGNOFF PASS | S6 on R20 ended: 15 checks pass (DRC, LVS, routing, equivalence, timing audit, gate-level runs, mutants 26 of 30 and 16 of 20, power 36.5 mW, IR among them); bench, coverage, electrical and slack open, all listed. S7 on R33 passed the 10 checks it judged (bench and coverage among them) and was killed for memory | S6, 78bc0ec; S7, 62afecf | open |
| Sign-off of the block | SIGNOFF PASS | S8 ended: 21 checks pass (LVS, equivalence, routing, electrical, timing audit, bench, coverage, 20 gate-level runs, power, IR among them); DRC open with 212 M4 spacing markers at the right end, slack (-19.0 ps and the tiles' min period) and mutants open, levels failed (no tile run on R33); coverage, gatesim, power and IR failed only on pending rows then empty, removed since | S8, 62afecf (R34 layout) | open |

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
