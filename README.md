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

The pictures are the routed tile of run R74 (631bd11) and the routed block
of run R79 on it (e7f07b3), with the tiles as their abstracts and the six SRAMs
upright in the strip under the tile row (`make readme-tile-image`, `make
readme-image`). The release's layouts, R53 and R54, are recorded in
`runs/release_1_0.rst`.

## Release 1.0: not signed off

Release 1.0 is built from commit 87add1e by `make signoff` on a clean
checkout into an empty build folder (runs/release_1_0.rst). That run rebuilt
both levels to GDS (tile R53, block R54), ran every project check, the
sustained run and the hand-off views. Its two sign-off steps stopped at once,
because that commit asked the command for `--release` and `--record`
together, which it refuses; acf7aa4 drops `--record`, and the two release
runs were then made by hand on the same checkout and build: S14 on the tile
and S15 on the block. So `make signoff` as it now stands has not yet run from
end to end.

The tile's run S14 ended SIGNOFF FAIL with 25 checks passed; only setup at
SS and the record check failed. The block's run S15 lost its
layout checks to a full disk on the machine and stopped before it wrote a
verdict; the checks that had ended passed (bench, coverage, gate-level runs,
equivalence, RTL, structure, crossings, placement, grid). The rest were run
again alone on the same build (S15b, S15c, S15d): mutants, coverage, bench,
parasitics, electrical, corners, power, IR, clocks, constraints, LVS, macros
and routing pass; slack is open only on the minimum period at the tile pins;
the block's DRC, levels, goals and record checks had not ended when this
release was written. **Neither level is signed off, and no whole release run
of the block has a verdict.**

The requirements' exit criteria on this run:

| Exit criterion | Result | State |
|---|---|---|
| The whole block signs off, every tile hop meeting setup and hold at both corners in flat extracted timing | the hops meet both at both corners (worst setup +101.9 ps at SS, worst hold +40.1 ps at FF, `make flat-timing` on R54); the block does not sign off: S14 ends SIGNOFF FAIL and S15 has no verdict | not met |
| Matched pin offsets on every tile and zero top cells in the channels | 3,808 link pins on 8 tiles, none off height or edge; 7 channels with 0 cells (`make block-geometry` on R54) | met |
| The sustained run meets 448 cycles a merge at LANES = 2 | 439.91 cycles over 100 merges (`make bench-verilator-sustained`) | met |

The items below were open at the release and are open on main. Each stands
in `signoff/pending`, and the table of targets gives its figure for the
layouts of main.

- Tile setup at SS. Its worst paths lie inside the tile. A synthesis
  at high effort gained nothing after routing (R52), and the RTL change of
  R57 to R65 (below) did not route with better setup.
- The block's minimum period at the tile pins, which is the tile's setup
  miss as its view gives it, and the block's levels check, which waits for
  the tile.
- Tile utilization against 68%: the column store's and the reflector
  buffers' selects crowd their bands, and one attempt at the cause (a
  shifting reflector buffer, `runs/tile_storage_selects.rst`) routed worse.
  The die area follows from it.
- Top utilization against 62%, which no outline with upright SRAMs reaches
  (specification, section 10.2).
- Instances a tile, from the storage that the architecture asks for
  (specification, section 12).
- The block's DRC, open on its `tool:` row alone. Its M4.S.2 markers lie
  inside the SRAMs' outlines, between the SRAM abstract's own pins, and
  `make sram-drc` finds no marker beyond the abstract's own.

S14's record check failed because `runs/signoff.csv` then held the figures
of older layouts, and a release cannot write it. `make signoff-record`
writes it.

LANES is 2 (`runs/tile_lanes_choice.rst`). The earlier passes are recorded
in `runs/signoff_fifth.rst` and before.

## After release 1.0

Main has moved past the release in five ways.

- The tile's hop inputs (`runs/tile_setup_closure.rst`). The return link's
  pins stand beside the reflector link's, bit by bit, and synthesis and
  placement see the hop inputs at 465 ps until the clock tree exists. The
  routed tile misses setup at SS by 48.3 ps in the flow and by 43.2 ps in
  the sign-off command (S25). Its worst paths are the lanes' operand
  selects from the two reflector buffers, the reciprocal square root and
  the accumulator. The hop inputs are within 30 ps.
- The crossings between `clk` and `hclk` (`runs/crossing_toggles.rst`).
  Each toggle synchronizer holds a second event until the first change has
  been taken, so a burst of events sets its IRQ_STATUS flag at least once at
  any spacing and clock ratio. The CLEAR receiver passes its toggle through
  two more `clk` registers, so an AHB reset alone never raises a CLEAR. The
  bench run `event_bursts` and the crossing simulation (`make
  crossing-sim`) cover both, and each failed on the earlier RTL.
- The status copy after an AHB reset alone (`runs/status_copy_reset.rst`).
  The AHB reset clears the status request as well as its acknowledge, so
  the first copy that `hclk` reads after the reset is taken after it. The
  bench run `ahb_reset` reads the copy from the first `hclk` cycle after a
  reset held over a merge, and fails on the earlier RTL.
- Coverage counts the collector's clamps of an all-zero result's exponent
  again, which two new corner cases reach
  (`runs/coverage_zero_clamps.rst`).
- The tile's ECO stage sizes its link outputs for the neighbour's input
  net. The top's ECO stage repairs setup, delays the clocks of registers
  that the routed tree clocks early, and takes a balancing buffer out above
  port registers that it clocks late (`runs/block_crossings_layout.rst`,
  `runs/status_copy_reset.rst`).

The layouts of main are the tile R74 and the block R79 on it (e7f07b3).
R74 is the placement and route of R56 and R68, whose ECO stage also sizes
95 link output buffers. R79 routes clean (setup +15.7 ps at SS in the flow,
hold +22.3 and +9.1 ps), every one of its 3,332 hops meets setup and hold in
flat extracted timing at both corners and in both modes (worst setup
+116.7 ps at SS, worst hold +47.0 ps at FF), the clock tree keeps its
limits (insertion 636.2 ps, skew 86.8 ps, neighbouring tiles 1.4 ps),
and the geometry, SRAM DRC, reset-from-X, crossing and scan shift checks
pass.

The tile's whole sign-off run S25 on R74 ends SIGNOFF OPEN on setup at SS
alone (-43.2 ps); every other check passes, DRC, IR, power and routing among
them. The block's whole run S29 on R79 passes 25 checks, the port skew of
`clk` among them (23.8 ps against 35.45 ps). Its open items are the listed
ones: the minimum period at the tile pins, which is the tile's setup miss as
its view gives it, the DRC's `tool:` row (256 M4.S.2 markers, all inside the
six SRAM outlines, no other rule), levels and the die area. It ends SIGNOFF
FAIL on its record check alone, because `runs/signoff.csv` held S22's power
of 58.3 mW, from before a tile run existed, against 373.3 mW with each tile
counted at its own run's 39.26 mW. S30 renewed those figures, and the whole
run S31 on the same layout then ends SIGNOFF OPEN, 26 checks passed and only
the listed items open. **Neither level is signed off.**

An RTL of the tile that took the lane grant off the operand selects and
shortened the arithmetic (runs R57 to R65) improved every class inside the
tile but did not route with better setup. Its branch did not reach this
repository, and its run record is its only description.

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Unless a row says otherwise, figures come from main at e7f07b3: the tile
R74 and the block R79 on it, with the project's checks on them, the tile's
whole sign-off run S25 on R74 and the block's whole sign-off run S29 on R79
(S29, and S31 after the record was renewed). Timing is at SS (0.63 V, 100 C)
or FF with 5% derates and the clock's uncertainty. Figures that rest on the
SRAM's typical-only view are estimates. The release's figures are in
`runs/release_1_0.rst`.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 439 cycles (bench workload); 440 over 100 merges (sustained run) | S29; sustained run on 92e47a3 | met |
| Turnaround P + G | within budget on every turnaround | every turnaround; tile 7 column 1 at 30 cycles against 31 | bench runs in the simulator and S10, 7fc0d96 | met |
| Bit-exact against the reference model | every case | every bench run of the command's bench check passes at both levels, the two zero-clamp cases among them | S25, S29 | met |
| Parent port timing (interface specification, section 3.6) | as stated | checked to the cycle in every run | S29 | met |
| Event flags and CLEAR across the clocks (interface specification, sections 4.5 and 5.2) | a burst sets its flag; no CLEAR from an AHB reset alone | bench run `event_bursts` in both simulators; `make crossing-sim` at four clock ratios and reset delays: 0 clears from 400 AHB resets, 0 bursts lost | R71; `make crossing-sim` on 92e47a3 | met |
| Status copy after an AHB reset alone (interface specification, sections 4.4 and 5.2) | the first copy at most 40 `clk` plus 8 `hclk` cycles old | bench run `ahb_reset` in both simulators: reads from the first `hclk` cycle after a reset held over a merge give 0, then a copy that counts the merge, at eight points of the handshake | S29; 0cafd0a | met |
| Tile setup WNS after placement | no worse than -35 ps | -49.0 ps at 0.435 utilization, hop inputs held to 465 ps until the tree | R56, f2ede2e (= R74's placement) | missed |
| Tile setup after routing and ECO, SS / TT / FF | 0 | sign-off -43.2 ps at SS (805 endpoints), +70.8 ps at TT, +120.8 ps at FF; -48.3 / +103.5 ps at SS / FF in the flow | S25, R74 | SS missed |
| Tile hold, SS / TT / FF | 0 | +10.4 / +10.4 / +0.2 ps | S25 | met |
| Tile slew, capacitance and port buffers | within limits, a buffer at each port | every item of the electrical check passes | S25 | met |
| Tile router violations | 0 | 0 | R74, S25 | met |
| Tile utilization | 68% | 43.5% placed, 47.0% after ECO | R74 | missed |
| Tile aspect | about 1:3 | 1:2.98 (113.400 x 338.040 um) | R74 | met |
| Instances | about 38,000 a tile, 325,000 in all (the design's size is derived in the specification, section 12) | 114,417 a tile, 944,596 in all | R74, R79 | missed (3.0 x), storage |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 80,657 | S25 | met |
| SLVT share, tile / top / block | at most 35% | 34.5% / 25.4% / 34.2% | R74, R79 | met |
| Tile clock at the registers, SS | inside the block's 650 ps | mean 287.8 ps, skew 73.5 ps | S25 | tile only |
| Equivalence, final netlists against RTL | proved at each level | tile and block EQUIVALENT in the flow (scan held off, the block with the tiles as black boxes); the command's equivalence check passes at both levels | R74, R79, S25, S29 | met |
| Top setup WNS after placement | no worse than -35 ps | +26.6 ps | R78 (R79's placement) | met |
| Top setup and hold after routing and ECO | 0 | sign-off setup +12.8 ps at SS, +84.7 ps at TT, +123.7 ps at FF, hold +22.0 / +14.0 / +6.3 ps, met in func and shift but for the minimum period at the tile pins (-48.3 ps, the tile's own setup miss); in the flow setup +15.7 ps at SS and +138.4 ps at FF, hold +22.3 / +9.1 ps | S29, R79 | met |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R79, S29 | met |
| Insertion from the clk pin, SS | at most 650 ps | 636.2 ps, flat on both routed levels | R79 | met |
| Skew across the block, SS | at most 120 ps | 86.8 ps, flat | R79 | met |
| Skew between neighbouring tiles | 30 ps | 1.4 ps, flat | R79 | met |
| Port registers' clock, SS | within 35.45 ps of the mean | 23.8 ps | S29 | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners, func and shift; worst setup +116.7 ps at SS, hold +47.0 ps at FF | R79 | met |
| Top utilization | 62% | 15.2%; no outline with upright SRAMs reaches 62% (specification, section 10.2) | R79 | missed |
| Block aspect | 2.35 to 2.65 (about 2.5:1) | 2.53:1 (979.398 x 387.180 um) | R79 | met |
| Block die area | at most 266,000 um² | 379,203 um², with the tile at 47%; about 261,000 um² at 68% | R79, S29 | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.400 um, 0 cells | R79 | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height or edge; 3,332 straight hops | R79 | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | `make reset-x` on 92e47a3 | met |
| Scan chains | 36, flushed | 36 flushed in the routed block with the routed tile in its eight places, each bit both ways (SCAN SHIFT PASS); the tile's 4 alone too | R74, R79 | met |
| Coverage, lines and branches | 90% | block 99.71% / 99.08%, the collector's zero-exponent clamps counted; tile 99.50% / 98.55% | S29, S25 | met |
| Mutants caught, by the level's own bench | 26 of 30, 14 of 20 in control | block 27 of 30 and 14 of 20; tile 26 of 30 and 18 of 20 | S29, S25 | met |
| Gate-level bench with eight tile netlists | fits the machine | block 24 of 24 gate-level items pass (12 runs each on the synthesized and the final netlist); tile 20 of 20 | S29, S25 | met |
| Static IR drop | 1% tile, 2% block (of the 3%) | tile 0.58%; block 0.98% on VDD, 1.09% on VSS (limit 2%) | S25, S29 | met |
| Power, sustained workload at TT | figure | tile 39.26 mW; block 373.3 mW, each tile counted at its own run's 39.26 mW | S25, S29 | figure |
| DRC | no marker | tile none (82 of 408 windows); block: only the 256 M4.S.2 markers of the pending `tool:` row, every one inside an SRAM's outline, no other rule (765 of 3,822 windows); `make sram-drc` finds no marker beyond the SRAM abstract's own | S25, S29, sram-drc on R79 | tile met; block open (tool row) |
| Hand-off views | every view, Liberty checked against the routed ports | every view at both levels at the release (R53, R54); not built again for R74 and R79 | release run (make handoff), 87add1e | met at the release |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF OPEN on R74, setup at SS alone, 26 checks pass | S25 | open |
| Sign-off of the block | SIGNOFF PASS | SIGNOFF OPEN on R79: 26 checks pass; open are the minimum period at the tile pins, the DRC's tool row, levels and die area (S31, after S30 renewed the record that S29 failed) | S29, S30, S31 | open |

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
check on each placed database, and the project's own reset, crossing, scan
and check-case runs. It takes about 30 minutes, most of it in the tile's
detailed routing and the block's mutant check.

Stages are make targets per level (`tile-synth`, `tile-place`,
`tile-route`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds`,
`top-groute`, `top-cts`, `top-route`, `top-eco`, `top-final`, `top-equiv`,
`top-gds` and so on), and the block checks are `flat-timing`, `clock-report`, `block-geometry`,
`sram-drc`, `scan-shift-block`, `reset-x` and `crossing-sim`. Each saves its database under `build/` and reruns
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
