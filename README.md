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

The pictures are the routed tile of run R46 (`make readme-tile-image`) and
the routed block of run R49, with the tiles as their abstracts and the six
SRAMs upright in the strip under the tile row (`make readme-image`).

**Status: not signed off. RTL freeze is declared** (specification, section
10.2); the changes since carry their reasons in their commits (7fc0d96, the
turnaround of tile 7; c942f1d, the intake's ready, from a routed path). The
RTL merges bit for bit with the reference model at 439 cycles a merge
against the 448 that LANES = 2 must sustain, every turnaround meets its
budget, and the parent port's timing is checked to the cycle. Both levels
route without a violation and have GDS, and the block's clock tree and
every tile-to-tile hop meet their limits in flat extracted timing at both
corners.

The tile's hop budgets now follow the specification's derivation (365 ps,
design review DR-23), which took the tile's sign-off setup miss at SS from
-137.4 ps (S11) to -75.3 ps (S12 on R41) and -65.2 ps on R46, with TT and
FF met. The SRAMs moved from columns at the ends of the tile row into the
strip, so the block is 2.53:1 against 2.35 to 2.65, and the top meets setup
and hold at every corner (S13 on R45). S13 failed on static IR drop and on
slew; the flow that this commit holds fixes the drop and the slew at the
tile pins and scan enables (R46 to R49, with the command's electrical,
power and IR checks run alone on them), while five pins of the reset bypass
on test_mode stay over the slew limit, and no whole sign-off run has judged
R46 and R49 yet. Still open: the tile's setup at SS
(hop inputs whose registers are clocked about 60 ps before the budgets'
reference, the lanes' operand select, the generator and the scaler), the
block's minimum period at the tile pins that follows from it, the tile's
utilization (47% against 68%, so the die is 379,795 um² against 266,000),
the top's utilization (14.7% against 62%, which no outline with upright
SRAMs reaches), the instance estimate, and the block's DRC markers at the
SRAM pins (a fault of the command, with `make sram-drc` standing in). The
runs of this pass are recorded in `runs/tile_hop_budgets.rst`,
`runs/block_strip_floorplan.rst`, `runs/tile_storage_selects.rst` and
`runs/signoff_fifth.rst`, the earlier ones in `runs/signoff_fourth.rst` and
before. Every miss stands in `signoff/pending` with its figure. LANES is 2
(`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Flow figures come from the layouts that the current flow builds (the
tile of R46, the block of R50, with R47 and R48 for some block figures);
whole sign-off runs are S12 on R41 and S13 on R45, and the command's
electrical, slack, power and IR checks were also run alone on R46 and R48. Timing is at SS (0.63 V, 100 C) or FF with 5% derates and the clock's
uncertainty. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 439 cycles | bench workload, 7fc0d96 | met |
| Turnaround P + G | within budget on every turnaround | every turnaround; tile 7 column 1 at 30 cycles against 31 | bench runs in the simulator and S10, 7fc0d96 | met |
| Bit-exact against the reference model | every case | every bench run of the sign-off check passes (14 of 14 items at the block, 13 of 13 at the tile) | S10, S9 | met |
| Parent port timing (interface specification, section 3.6) | as stated | checked to the cycle in every run | S10, eebaf10 | met |
| Tile setup WNS after placement | no worse than -35 ps | -67.6 ps at 0.44 utilization (lanes' operand select, generator) | R46, ad0efdd | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -62.7 / +108.4 ps, each corner read alone; the command's slack check -65.2 ps at SS on R46; S12 on R41 -75.3 ps at SS, +34.8 ps at TT, +90.7 ps at FF, output setup met | R46, ad0efdd; S12 | SS missed |
| Tile hold after the ECO stage, SS / FF | 0 | +9.0 / +4.5 ps in the flow; sign-off met at every corner on R46 and in S12 | R46; S12 | met |
| Tile slew, capacitance and port buffers | within limits, a buffer at each port | met on R46 (the command's electrical check); in S12 on R41, 3 scan enables at 322.4 ps and 6 hop inputs without a buffer | R46, ad0efdd; S12 | met on R46 |
| Tile router violations | 0 | 0 | R46, ad0efdd | met |
| Tile utilization | 68% | 44.1% placed, 46.7% after ECO | R46, ad0efdd | missed |
| Tile aspect | about 1:3 | 1:2.98 (113.562 x 338.580 um) | R46, ad0efdd | met |
| Instances | about 38,000 a tile, 325,000 in all (the design's size is derived in the specification, section 12) | 111,859 a tile, 923,442 in all | R46, R47 | missed (2.8 x), storage |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 80,927 | S12, 42c7f87 | met |
| SLVT share, tile / top / block | at most 35% | 34.4% / 10.6% / 33.7% | R46, R47 | met |
| Tile clock insertion, SS mean | inside the block's 650 ps | 306.2 ps, skew 53.6 ps | S12 | tile only |
| Equivalence, final netlists against RTL | proved at each level | tile and block EQUIVALENT, scan held off, the block with the tiles as black boxes | R46, R50 and CI; S12, S13 | met |
| Top setup WNS after placement | no worse than -35 ps | +20.5 ps | R47, ad0efdd | met |
| Top setup and hold after routing and ECO | 0 | setup +9.7 ps at SS, +132.5 ps at FF; hold +26.5 / +9.1 ps; S13 on R45 +10.3 ps setup, +8.9 ps hold | R50, 29630a1; S13 | met |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R50, 29630a1 | met |
| Insertion from the clk pin, SS | at most 650 ps | 638.3 ps, flat on both routed levels | R50, 29630a1 | met |
| Skew across the block, SS | at most 120 ps | 78.3 ps, flat | R50, 29630a1 | met |
| Skew between neighbouring tiles | 30 ps | 2.7 ps, flat | R50, 29630a1 | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners; worst setup 101.9 ps at SS, hold 40.1 ps at FF | R50, 29630a1 | met |
| Top utilization | 62% | 14.7%; no outline with upright SRAMs reaches 62% (specification, section 10.2) | R47, ad0efdd | missed |
| Block aspect | 2.35 to 2.65 (about 2.5:1) | 2.53:1 (979.560 x 387.720 um) | S13 on R45; R49 | met |
| Block die area | at most 266,000 um² | 379,795 um², with the tile at 47%; about 261,000 um² at 68% | S13 on R45; R49 | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.238 um, 0 cells | R45, c942f1d | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height; 3,332 straight hops | R45, c942f1d | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | reset-x on the RTL of 5a0c217 | met |
| Scan chains | 36, flushed | 36 flushed in the routed block with the R41 tile in its eight places, each bit both ways (SCAN SHIFT PASS) | scan-shift-block on R45 | met |
| Coverage, lines and branches | 90% | block 99.71% / 99.08%; tile 99.50% / 98.53% | S13, S12 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | block 26 of 30 and 14 of 20, with frame_limit as an extra bench (25 of 30 by the block's own bench, which is what binds at a release); tile 27 of 30 and 18 of 20 | S13, S12 | met, the release bar open |
| Gate-level bench with eight tile netlists | fits the machine | 20 of 20 gate-level runs pass in the block's sign-off run | S13 | met |
| Static IR drop | 1% tile, 2% block (of the 3%) | block 2.63% on VSS at u_c1_ram0 in S13 on R45; within 2% on R48 with M9 every 21.6 um (the command's IR check alone); tile within 1% on R41 | S13; R48; R41 | met on R48 |
| DRC | no marker | tile none (S12, 82 of 408 windows); block 288 M4.S.2 markers, all between the SRAM abstract's own pins (S13); `make sram-drc` finds no other marker at the six SRAMs on R45 and R47 | S12, S13, sram-drc | tile met; block open (tool) |
| Sign-off of the tile | SIGNOFF PASS | S12 on R41: SIGNOFF FAIL, 22 checks pass; setup at SS, slew, port buffers and a stale pending row failed, power and IR did not run (they pass when run alone); on R46 the electrical check passes and setup at SS (-65.2 ps) stays open | S12, 42c7f87; R46 | open |
| Sign-off of the block | SIGNOFF PASS | S13 on R45: SIGNOFF FAIL, 23 checks pass; IR drop and electrical failed (the drop and most of the slew fixed in R46 to R48; five reset-bypass pins remain on R49), DRC (tool), min period at the tile pins, levels and die area open | S13, c942f1d | open |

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
